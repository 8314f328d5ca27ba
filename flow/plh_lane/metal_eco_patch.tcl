# Release 1.7 on the routed lane of release 1.6, in the metal layers alone:
# a configuration read of DROPS or EVENTS returns the count and starts it
# again, and an increment in the read's capture cycle counts in the next
# interval (specification, Lane counters).
#
# Both counters reach their reset through buffers that feed nothing else:
# rebuffer3017 (DROPS bits 1 to 14, through rebuffer3019) and rebuffer3018
# (EVENTS bits 0 to 14, through rebuffer3020). Each bit's last gate takes
# that reset as the term that forces it to 0, so driving the buffers with
# "reset or read" clears every bit at once. Bit 15 of each counter, both
# clock-gate enables and the bit that counts the capture cycle's increment
# are patched one by one.
#
# pins: instance, pin, the net it is on in release 1.6, the net it goes to

# read strobe: access_valid and not access_write (_01571_ is their NAND)
patch_net eco_read_n
patch_spare u_spare_5_nand2_0
patch_pin u_spare_5_nand2_0 A u_spare_5_hi u_config.access_valid
patch_pin u_spare_5_nand2_0 B u_spare_5_hi _01571_
patch_pin u_spare_5_nand2_0 Y - eco_read_n

# DROPS: clear = reset or a read of address 3 (_09029_ is "address is not
# 3"; _01313_ is the lane's reset, active low)
patch_net eco_drops_clear
patch_spare u_spare_5_o21ai
patch_pin u_spare_5_o21ai A1 u_spare_5_lo1 eco_read_n
patch_pin u_spare_5_o21ai A2 u_spare_5_lo1 _09029_
patch_pin u_spare_5_o21ai B1 u_spare_5_lo1 _01313_
patch_pin u_spare_5_o21ai Y - eco_drops_clear
patch_pin rebuffer3017 A net3034 eco_drops_clear

# DROPS bit 15 and the clock-gate enable take the clear's complement where
# they took the reset's
patch_net eco_drops_keep
patch_spare u_spare_5_inv_0
patch_pin u_spare_5_inv_0 A u_spare_5_lo0 eco_drops_clear
patch_pin u_spare_5_inv_0 Y - eco_drops_keep
patch_pin _24729_ B1 _01313_ eco_drops_keep
patch_pin _17153_ B1 _01313_ eco_drops_keep

# DROPS bit 0: the capture cycle's drop (u_capture.dropped) is loaded with
# the read, out of reset
patch_net eco_drops_load_n
patch_spare u_spare_5_nand2_1
patch_pin u_spare_5_nand2_1 A u_spare_5_hi eco_drops_clear
patch_pin u_spare_5_nand2_1 B u_spare_5_hi _01313_
patch_pin u_spare_5_nand2_1 Y - eco_drops_load_n
patch_net eco_drops_next0
patch_spare u_spare_5_mux2
patch_pin u_spare_5_mux2 A0 u_spare_5_lo2 u_capture.dropped
patch_pin u_spare_5_mux2 A1 u_spare_5_lo2 _09127_
patch_pin u_spare_5_mux2 S u_spare_5_lo1 eco_drops_load_n
patch_pin u_spare_5_mux2 X - eco_drops_next0
patch_pin {u_config.drops[0]$_SDFF_PP0_} D _09127_ eco_drops_next0

# EVENTS: clear = reset or a read of address 5 (_09025_ is "address is not
# 5"); the clock-gate enable's OR takes the clear where it took the reset
patch_net eco_events_clear
patch_spare u_spare_18_o21ai
patch_pin u_spare_18_o21ai A1 u_spare_18_lo1 eco_read_n
patch_pin u_spare_18_o21ai A2 u_spare_18_lo1 _09025_
patch_pin u_spare_18_o21ai B1 u_spare_18_lo1 _01313_
patch_pin u_spare_18_o21ai Y - eco_events_clear
patch_pin rebuffer3018 A net3017 eco_events_clear
patch_pin _17163_ B1 net3012 eco_events_clear

# EVENTS bit 15 takes the clear's complement where it took the reset's
patch_net eco_events_keep
patch_spare u_spare_18_inv_0
patch_pin u_spare_18_inv_0 A u_spare_18_lo0 eco_events_clear
patch_pin u_spare_18_inv_0 Y - eco_events_keep
patch_pin _18029_ B1 _01313_ eco_events_keep

# EVENTS bit 0: the capture cycle's header event, taken from the clock-gate
# enable's copy of hdr_valid out of reset (net3808) rather than from the
# output port's own net, which has little setup to spare
patch_net eco_events_load_n
patch_spare u_spare_18_nand2_0
patch_pin u_spare_18_nand2_0 A u_spare_18_hi eco_events_clear
patch_pin u_spare_18_nand2_0 B u_spare_18_hi _01313_
patch_pin u_spare_18_nand2_0 Y - eco_events_load_n
patch_net eco_events_next0
patch_spare u_spare_18_mux2
patch_pin u_spare_18_mux2 A0 u_spare_18_lo2 net3808
patch_pin u_spare_18_mux2 A1 u_spare_18_lo2 _09161_
patch_pin u_spare_18_mux2 S u_spare_18_lo1 eco_events_load_n
patch_pin u_spare_18_mux2 X - eco_events_next0
patch_pin {u_config.events[0]$_SDFF_PP0_} D _09161_ eco_events_next0
