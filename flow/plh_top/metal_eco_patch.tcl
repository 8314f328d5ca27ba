# Release 1.7 on the routed top of release 1.6, in the metal layers alone:
# a status read returns the three status counters and starts them again,
# what arrives in the read's capture cycle counts in the next interval, and
# ID reads 0x504C4802 (specification, Status counters; interface document,
# Top registers).
#
# The three counters reach their reset through one tree that feeds nothing
# else below _03898_'s outputs rebuffer2759 and rebuffer7143 (and three bits
# on _03898_ itself). Each bit's last gate takes that reset as the term that
# forces it to 0, so driving the tree with "reset or status read" clears
# every bit at once. The clock-gate enables, the bits that count the capture
# cycle's arrivals and the two ID bits are patched one by one.
#
# pins: instance, pin, the net it is on in release 1.6, the net it goes to

# status read: a status request (_03700_) executes with the response slot
# free (_03702_); these are the first term of the response slot's load, taken
# before its OR with the configuration and census terms, whose inputs arrive
# late. The NAND stands by the request decode, and its buffer drives the
# 700 um to the counters.
patch_net eco_status_read_local_n
patch_spare u_spare_0_nand2_0
patch_pin u_spare_0_nand2_0 A u_spare_0_hi _03700_
patch_pin u_spare_0_nand2_0 B u_spare_0_hi _03702_
patch_pin u_spare_0_nand2_0 Y - eco_status_read_local_n
patch_net eco_status_read_n
patch_spare u_spare_0_buf
patch_pin u_spare_0_buf A u_spare_0_lo0 eco_status_read_local_n
patch_pin u_spare_0_buf X - eco_status_read_n

# clear = reset or status read (net6252 is the host reset, active low);
# the counters' reset tree takes it where it took the reset (_03898_)
patch_net eco_status_clear
patch_spare u_spare_4_nand2_1
patch_pin u_spare_4_nand2_1 A u_spare_4_hi net6252
patch_pin u_spare_4_nand2_1 B u_spare_4_hi eco_status_read_n
patch_pin u_spare_4_nand2_1 Y - eco_status_clear
patch_pin rebuffer2759 A _03898_ eco_status_clear
patch_pin rebuffer7143 A _03898_ eco_status_clear
patch_pin _15336_ B1 _03898_ eco_status_clear
patch_pin _15358_ B1 _03898_ eco_status_clear
patch_pin _15360_ B1 _03898_ eco_status_clear

# the malformed and beats clock-gate enables and beats bit 14 take the
# clear's complement where they took the reset's; events_dropped's enable
# is an OR with the tree's net6541 and follows it
patch_net eco_status_keep
patch_spare u_spare_4_inv_0
patch_pin u_spare_4_inv_0 A u_spare_4_lo0 eco_status_clear
patch_pin u_spare_4_inv_0 Y - eco_status_keep
patch_pin _11466_ B net6252 eco_status_keep
patch_pin _11450_ D net6252 eco_status_keep
patch_pin _15313_ B1 net6252 eco_status_keep

# load = status read out of reset, which selects the capture cycle's
# arrivals into the low bits
patch_net eco_status_load_local
patch_spare u_spare_4_nor2_0
patch_pin u_spare_4_nor2_0 A u_spare_4_lo0 eco_status_read_n
patch_pin u_spare_4_nor2_0 B u_spare_4_lo0 _03898_
patch_pin u_spare_4_nor2_0 Y - eco_status_load_local
patch_net eco_status_load
patch_spare u_spare_4_buf
patch_pin u_spare_4_buf A u_spare_4_lo0 eco_status_load_local
patch_pin u_spare_4_buf X - eco_status_load

# malformed bit 0: the capture cycle's malformed request (_03897_ is its
# complement)
patch_net eco_malformed
patch_spare u_spare_4_inv_1
patch_pin u_spare_4_inv_1 A u_spare_4_lo0 _03897_
patch_pin u_spare_4_inv_1 Y - eco_malformed
patch_net eco_malformed_next0
patch_spare u_spare_4_mux2
patch_pin u_spare_4_mux2 A0 u_spare_4_lo2 _07770_
patch_pin u_spare_4_mux2 A1 u_spare_4_lo2 eco_malformed
patch_pin u_spare_4_mux2 S u_spare_4_lo1 eco_status_load
patch_pin u_spare_4_mux2 X - eco_malformed_next0
patch_pin {u_config.malformed_count[0]$_SDFF_PP0_} D _07770_ eco_malformed_next0

# events_dropped bits 0 to 2: the capture cycle's dropped events; each bit
# is 0 under the clear, so bit 2 takes an OR
patch_net eco_events_dropped_next0
patch_spare u_spare_3_mux2
patch_pin u_spare_3_mux2 A0 u_spare_3_lo2 _07825_
patch_pin u_spare_3_mux2 A1 u_spare_3_lo2 {u_report.events_dropped[0]}
patch_pin u_spare_3_mux2 S u_spare_3_lo1 eco_status_load
patch_pin u_spare_3_mux2 X - eco_events_dropped_next0
patch_pin {u_config.events_dropped_count[0]$_SDFF_PP0_} D _07825_ eco_events_dropped_next0

patch_net eco_events_dropped_next1
patch_spare u_spare_7_mux2
patch_pin u_spare_7_mux2 A0 u_spare_7_lo2 _07828_
patch_pin u_spare_7_mux2 A1 u_spare_7_lo2 {u_report.events_dropped[1]}
patch_pin u_spare_7_mux2 S u_spare_7_lo1 eco_status_load
patch_pin u_spare_7_mux2 X - eco_events_dropped_next1
patch_pin {u_config.events_dropped_count[1]$_SDFF_PP0_} D _07828_ eco_events_dropped_next1

patch_net eco_events_dropped_next2_n
patch_spare u_spare_4_a21oi
patch_pin u_spare_4_a21oi A1 u_spare_4_lo1 eco_status_load
patch_pin u_spare_4_a21oi A2 u_spare_4_lo1 {u_report.events_dropped[2]}
patch_pin u_spare_4_a21oi B1 u_spare_4_lo1 _07831_
patch_pin u_spare_4_a21oi Y - eco_events_dropped_next2_n
patch_net eco_events_dropped_next2
patch_spare u_spare_4_nor2_1
patch_pin u_spare_4_nor2_1 A u_spare_4_lo0 eco_events_dropped_next2_n
patch_pin u_spare_4_nor2_1 Y - eco_events_dropped_next2
patch_pin {u_config.events_dropped_count[2]$_SDFF_PP0_} D _07831_ eco_events_dropped_next2

# beats_dropped bits 0 to 2: the four stations' drops are summed inside the
# counter's adder, so the adder sees these bits as 0 under the read instead,
# and the three bits keep the plain reset (_03898_); the XOR with its
# input tied high is an inverter
patch_pin _15276_ B1 net6545 _03898_
patch_pin _15278_ B1 net6545 _03898_
patch_pin _15281_ B1 net6545 _03898_

patch_net eco_beats_held0_n
patch_spare u_spare_4_nand2_0
patch_pin u_spare_4_nand2_0 A u_spare_4_hi {u_config.g_beats.count[0]}
patch_pin u_spare_4_nand2_0 B u_spare_4_hi eco_status_read_n
patch_pin u_spare_4_nand2_0 Y - eco_beats_held0_n
patch_net eco_beats_held0
patch_spare u_spare_4_xor2
patch_pin u_spare_4_xor2 A u_spare_4_lo0 eco_beats_held0_n
patch_pin u_spare_4_xor2 B u_spare_4_lo1 u_spare_4_hi
patch_pin u_spare_4_xor2 X - eco_beats_held0
patch_pin _15253_ A {u_config.g_beats.count[0]} eco_beats_held0
patch_pin _15254_ A2 {u_config.g_beats.count[0]} eco_beats_held0

patch_net eco_beats_held1_n
patch_spare u_spare_7_nand2_0
patch_pin u_spare_7_nand2_0 A u_spare_7_hi {u_config.g_beats.count[1]}
patch_pin u_spare_7_nand2_0 B u_spare_7_hi eco_status_read_n
patch_pin u_spare_7_nand2_0 Y - eco_beats_held1_n
patch_net eco_beats_held1
patch_spare u_spare_7_inv_0
patch_pin u_spare_7_inv_0 A u_spare_7_lo0 eco_beats_held1_n
patch_pin u_spare_7_inv_0 Y - eco_beats_held1
patch_pin _15251_ B {u_config.g_beats.count[1]} eco_beats_held1
patch_pin _15252_ A1 {u_config.g_beats.count[1]} eco_beats_held1

patch_net eco_beats_held2_n
patch_spare u_spare_7_nand2_1
patch_pin u_spare_7_nand2_1 A u_spare_7_hi {u_config.g_beats.count[2]}
patch_pin u_spare_7_nand2_1 B u_spare_7_hi eco_status_read_n
patch_pin u_spare_7_nand2_1 Y - eco_beats_held2_n
patch_net eco_beats_held2
patch_spare u_spare_7_inv_1
patch_pin u_spare_7_inv_1 A u_spare_7_lo0 eco_beats_held2_n
patch_pin u_spare_7_inv_1 Y - eco_beats_held2
patch_pin _15260_ B {u_config.g_beats.count[2]} eco_beats_held2
patch_pin _15279_ A1 {u_config.g_beats.count[2]} eco_beats_held2

# ID bit 0 (response bit 32): address 0 no longer sets it; _04974_ was
# "address 0 or not a top read", which becomes "not a top read"
patch_net eco_local_read_n
patch_spare u_spare_0_inv_0
patch_pin u_spare_0_inv_0 A u_spare_0_lo0 u_config.local_read
patch_pin u_spare_0_inv_0 Y - eco_local_read_n
patch_pin _12541_ B1 _04974_ eco_local_read_n

# ID bit 1 (response bit 33): set by a top read of address 0 in the
# configuration wait (_04998_ is its first two terms' NAND, _04973_ is
# "address is 0")
patch_net eco_id_address_n
patch_spare u_spare_0_inv_1
patch_pin u_spare_0_inv_1 A u_spare_0_lo0 _04973_
patch_pin u_spare_0_inv_1 Y - eco_id_address_n
patch_net eco_id_bit1_n
patch_spare u_spare_0_nor2_0
patch_pin u_spare_0_nor2_0 A u_spare_0_lo0 net9197
patch_pin u_spare_0_nor2_0 Y - eco_id_bit1_n
patch_net eco_id_bit1
patch_spare u_spare_0_o21ai
patch_pin u_spare_0_o21ai A1 u_spare_0_lo1 _04998_
patch_pin u_spare_0_o21ai A2 u_spare_0_lo1 eco_id_address_n
patch_pin u_spare_0_o21ai B1 u_spare_0_lo1 eco_id_bit1_n
patch_pin u_spare_0_o21ai Y - eco_id_bit1
patch_pin {u_report.response_data_q[33]$_DFF_P_} D net9197 eco_id_bit1
