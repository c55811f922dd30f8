odb::dbInst_destroy [find_inst {u_ahb.u_revision.g_bit\[7\].u_high}]
puts "planted: bit 7's u_high removed"
