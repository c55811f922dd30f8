# Release 1.1: the RING_LOW change taken as an ECO on the routed top of release 1.0, under the same limits.
include = ["signoff/dds_top.limits.toml", "signoff/dds_top.common.toml"]
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/dds_top.v"
def = "build/eco/final/dds_top.def"
gds = "build/eco/final/dds_top.gds"

# START DATABASE
# Release 1.0's routed top. Only the cones of the changed registers may differ.
[frozen]
start = "build/dds_top/final/dds_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = """The old cones of the changed registers lose the gates that drive nothing once the new cones are in: the read
mux of hrdata, the decode behind write_index, write_pending, hreadyout and hresp, and the constant compare behind
status_flags[2]. They are the patch's dead gates (build/eco/patch/removed.txt). The nine flops of RING_LOW are new
sinks of the fabric clock's existing leaves, whose buffers stay as they are."""
except = [
  "_13596_", "_13618_", "_13636_", "_13648_", "_13698_", "_13705_", "_13707_", "_13729_",
  "_13730_", "_13731_", "_13733_", "_13740_", "_13743_", "_13747_", "_13751_", "_14219_",
  "_14220_", "_14221_", "_14222_", "_14223_", "_14224_", "_14235_", "_14238_", "_14244_",
  "_14247_", "_14248_", "_14252_", "_14256_", "_14258_", "_14259_", "_14260_", "_14265_",
  "_14266_", "_14270_", "_14278_", "_14288_", "_14293_", "_14294_", "_14297_", "_14298_",
  "_14299_", "_14300_", "_14301_", "_14305_", "_14307_", "_14313_", "_14316_", "_14320_",
  "_14321_", "_14324_", "_14325_", "_14330_", "_14331_", "_14332_", "_14334_", "_14335_",
  "_14339_", "_14343_", "_14344_", "_14345_", "_14353_", "_14354_", "_14359_", "_14360_",
  "_14361_", "_14362_", "_14363_", "_14365_", "_14366_", "_14367_", "_14368_", "_14369_",
  "_14374_", "_14380_", "_14382_", "_14383_", "_14384_", "_14385_", "_14390_", "_14394_",
  "_14395_", "_14396_", "_14397_", "_14398_", "_14408_", "_14410_", "_14414_", "_14416_",
  "_14417_", "_14418_", "_14420_", "_14423_", "_14424_", "_14425_", "_14426_", "_14443_",
  "_14444_", "_14445_", "_14461_", "_14462_", "_14464_", "_14471_", "_14477_", "_14478_",
  "_14494_", "_14495_", "_14511_", "_14512_", "_14530_", "_14531_", "_14548_", "_14549_",
  "_14550_", "_14559_", "_14560_", "_14566_", "_14567_", "_14568_", "_14584_", "_14585_",
  "_14586_", "_14589_", "_14592_", "_14593_", "_14594_", "_14596_", "_14598_", "_14599_",
  "_14600_", "_14601_", "_14603_", "_14604_", "_14605_", "_14606_", "_14607_", "_14608_",
  "_14624_", "_14625_", "_14646_", "_14647_", "_14652_", "_14653_", "_14654_", "_14655_",
  "_14671_", "_14672_", "_14673_", "_14680_", "_14687_", "_14688_", "_14692_", "_14693_",
  "_14694_", "_14696_", "_14700_", "_14701_", "_14702_", "_14703_", "_14704_", "_14719_",
  "_14720_", "_14721_", "_14734_", "_14735_", "_14746_", "_14747_", "_14760_", "_14761_",
  "_14774_", "_14775_", "_14802_", "_14803_", "_14816_", "_14817_", "_14841_", "_23361_",
  "_23363_", "_23364_", "_23365_", "_23366_", "_23367_", "_23368_", "_23369_", "_23370_",
  "_23371_", "_23372_", "_23373_", "_25448_", "_25449_", "_25451_", "_26193_", "_26195_",
  "fanout6253", "fanout6501", "load_slew3068", "load_slew3069", "load_slew3072", "rebuffer3425", "rebuffer3928", "rebuffer4015",
  "rebuffer4016", "rebuffer4017", "rebuffer4018", "rebuffer4034", "rebuffer4516", "rebuffer4533", "rebuffer4545", "rebuffer4547",
  "rebuffer4562", "rebuffer4704", "rebuffer4711", "rebuffer4712", "rebuffer4715", "rebuffer4716", "rebuffer4718", "rebuffer4719",
  "rebuffer4725", "rebuffer4732", "rebuffer5755", "rebuffer5756", "rebuffer5816", "rebuffer5964", "rebuffer6416", "rebuffer6417",
  "remap4170", "remap4171", "remap4220", "remap4222", "remap4223", "remap4246", "remap4247", "remap4257",
  "remap4258", "remap4259", "remap4263", "remap4264", "remap4265", "remap4266", "remap4274", "remap4275",
  "remap4276", "remap4277", "remap4278", "remap4310",
  "u_ahb.low_threshold*",
]

# ECO TARGETS
# Bounds from the size of the patch, before layout: 296 cone gates and 9 flops, 305 new nets, 41 rewired register
# inputs and 395 other nets whose pins change.
[[goal]]
figure = "cells_added"        # 305 cells of the patch and at most one repair buffer for every four new nets (76)
max = 400

[[goal]]
figure = "cells_removed"      # only old cone gates go, and no more than the 296 gates that replace them
max = 300

[[goal]]
figure = "cells_resized"      # at most one start cell sized for each rewired register input
max = 41

[[goal]]
figure = "cells_moved"        # every start cell stays where release 1.0 put it
max = 0

[[goal]]
figure = "nets_rerouted"      # 305 new, 395 rewired and up to 105 repair nets, twice over for the router's reopened regions
max = 1600
