# Release 2.1 on release 2.0's routed top: the ring-low event from the spares of cluster 011, and ID[0] on its
# tie-high cell. Names as the routed database prints them.
#
#   event_next = rise | event & ~clear,  read = event & ~clear
#   rise = ring_low & ~flag,  clear = hwdata[5] & write
#
# where write is the data phase of an IRQ_STATUS write (_00777_ is its complement) and ring_low is the flag's
# next value (_01934_).

# SPARES USED
use   spare_c011_flop   011  event register, clocked, reset and stitched as before
use   spare_c011_inv    011  complement of the flag
use   spare_c011_mux2   011  complement of the clear: hwdata[5] selects the write's complement or the tie-high
use   spare_c011_a22oi  011  complement of the next event
use   spare_c011_nand2  011  the next event, both inputs on the complement
use   spare_c011_a21oi  011  complement of the read term, the event with the clear applied; B1 stays on its tie-low
use   spare_c011_xnor2  011  the read term, an inverter with B left on its tie-low

# PINS
move  spare_c011_inv    A   spare_c011_tielo0_out  u_ahb.status_flags\[2\]
move  spare_c011_inv    Y   -                      eco_flag_n
move  spare_c011_mux2   A0  spare_c011_tielo1_out  spare_c011_tiehi0_out
move  spare_c011_mux2   A1  spare_c011_tielo1_out  _00777_
move  spare_c011_mux2   S   spare_c011_tiehi0_out  net1787
move  spare_c011_mux2   X   -                      eco_clear_n
move  spare_c011_a22oi  A1  spare_c011_tielo1_out  spare_c011_flop_q
move  spare_c011_a22oi  A2  spare_c011_tielo1_out  eco_clear_n
move  spare_c011_a22oi  B1  spare_c011_tielo1_out  _01934_
move  spare_c011_a22oi  B2  spare_c011_tielo1_out  eco_flag_n
move  spare_c011_a22oi  Y   -                      eco_event_next_n
move  spare_c011_nand2  A   spare_c011_tiehi0_out  eco_event_next_n
move  spare_c011_nand2  B   spare_c011_tiehi0_out  eco_event_next_n
move  spare_c011_nand2  Y   -                      eco_event_next
move  spare_c011_flop   D   spare_c011_tielo0_out  eco_event_next
move  spare_c011_a21oi  A1  spare_c011_tiehi0_out  spare_c011_flop_q
move  spare_c011_a21oi  A2  spare_c011_tiehi0_out  eco_clear_n
move  spare_c011_a21oi  Y   -                      eco_read_n
move  spare_c011_xnor2  A   spare_c011_tielo1_out  eco_read_n
move  spare_c011_xnor2  Y   -                      eco_read
move  _13975_           A2  u_ahb.status_flags\[2\]  eco_read
move  _26453_           A1  u_ahb.status_flags\[2\]  spare_c011_flop_q
move  u_ahb.u_revision.g_bit\[0\].u_high  L_HI  _13437_  _00548_
move  u_ahb.u_revision.g_bit\[0\].u_low   L_LO  _00548_  _13437_

# NEW NETS
new   eco_flag_n
new   eco_clear_n
new   eco_event_next_n
new   eco_event_next
new   eco_read_n
new   eco_read

# CUT BELOW METAL5
cut   u_ahb.status_flags\[2\]  _13975_/A2 _26453_/A1
cut   spare_c011_tielo0_out    spare_c011_inv/A spare_c011_flop/D
cut   spare_c011_tiehi0_out    spare_c011_mux2/S spare_c011_nand2/A spare_c011_nand2/B spare_c011_a21oi/A1 spare_c011_a21oi/A2
cut   spare_c011_tielo1_out    spare_c011_mux2/A0 spare_c011_mux2/A1 spare_c011_a22oi/A1 spare_c011_a22oi/A2 spare_c011_a22oi/B1 spare_c011_a22oi/B2 spare_c011_xnor2/A
cut   _00548_                  u_ahb.u_revision.g_bit\[0\].u_low/L_LO
cut   _13437_                  u_ahb.u_revision.g_bit\[0\].u_high/L_HI

# ROUTED
route eco_flag_n
route eco_clear_n
route eco_event_next_n
route eco_event_next
route eco_read_n
route eco_read
route u_ahb.status_flags\[2\]
route _01934_
route spare_c011_flop_q
route _00777_
route net1787
route spare_c011_tiehi0_out
route _00548_
