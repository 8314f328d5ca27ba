Written by ``checks/eco_paths.tcl`` (``make check-eco-paths``) in the release build of commit 6bb49cf: the worst path through each net that a patch adds or moves a pin of, setup at the slow corner and hold at the fast corner, on sign-off's netlist and parasitics of the level alone. A net on no timed path (an output left without loads) shows no slack.

::

    plh_lane, mode func, corner slow, path delay max, nets of flow/plh_lane/metal_eco_patch.tcl
    net                                           slack  endpoint
    _01313_                                       2.972  u_config.events[0]$_SDFF_PP0_/D
    _01571_                                       4.566  u_config.events[0]$_SDFF_PP0_/D
    _09025_                                       4.519  u_config.events[0]$_SDFF_PP0_/D
    _09029_                                       5.041  u_config.cfg_rdata[2]$_DFF_P_/D
    _09127_                                       3.828  u_config.drops[0]$_SDFF_PP0_/D
    _09161_                                       2.972  u_config.events[0]$_SDFF_PP0_/D
    eco_drops_clear                               3.619  u_config.drops[7]$_SDFF_PP0_/D
    eco_drops_keep                                3.819  u_config.u_drops_gate.u_cell/GATE
    eco_drops_load_n                              3.907  u_config.drops[0]$_SDFF_PP0_/D
    eco_drops_next0                               3.828  u_config.drops[0]$_SDFF_PP0_/D
    eco_events_clear                              2.972  u_config.events[0]$_SDFF_PP0_/D
    eco_events_keep                               3.666  u_config.events[15]$_SDFF_PP0_/D
    eco_events_load_n                             3.642  u_config.events[0]$_SDFF_PP0_/D
    eco_events_next0                              2.972  u_config.events[0]$_SDFF_PP0_/D
    eco_read_n                                    4.566  u_config.events[0]$_SDFF_PP0_/D
    net3012                                       4.076  u_config.threshold[3]$_SDFFE_PP0P_/D
    net3017                                       3.619  u_config.drops[7]$_SDFF_PP0_/D
    net3034                                       4.045  u_capture.g_slot[1].slot_words[3]$_SDFFE_PP0P_/D
    net3808                                       3.648  u_config.u_events_gate.u_cell/GATE
    u_capture.dropped                             3.828  u_config.drops[0]$_SDFF_PP0_/D
    u_config.access_valid                         4.661  u_config.events[0]$_SDFF_PP0_/D
    worst slack through the patch's 21 nets: 2.972016 ns

::

    plh_lane, mode func, corner fast, path delay min, nets of flow/plh_lane/metal_eco_patch.tcl
    net                                           slack  endpoint
    _01313_                                       1.123  u_config.drops[0]$_SDFF_PP0_/D
    _01571_                                       0.374  u_config.cfg_rvalid$_SDFF_PP0_/D
    _09025_                                       0.553  u_config.cfg_rdata[14]$_DFF_P_/D
    _09029_                                       0.515  u_config.cfg_rdata[5]$_DFF_P_/D
    _09127_                                       0.468  u_config.drops[0]$_SDFF_PP0_/D
    _09161_                                       0.428  u_config.events[0]$_SDFF_PP0_/D
    eco_drops_clear                               0.541  u_config.drops[15]$_SDFF_PP0_/D
    eco_drops_keep                                0.541  u_config.drops[15]$_SDFF_PP0_/D
    eco_drops_load_n                              0.551  u_config.drops[0]$_SDFF_PP0_/D
    eco_drops_next0                               0.344  u_config.drops[0]$_SDFF_PP0_/D
    eco_events_clear                              0.628  u_config.events[15]$_SDFF_PP0_/D
    eco_events_keep                               0.628  u_config.events[15]$_SDFF_PP0_/D
    eco_events_load_n                             0.634  u_config.events[0]$_SDFF_PP0_/D
    eco_events_next0                              0.428  u_config.events[0]$_SDFF_PP0_/D
    eco_read_n                                    0.588  u_config.drops[15]$_SDFF_PP0_/D
    net3012                                       1.117  u_config.hit_count[0]$_SDFFE_PP0P_/D
    net3017                                       0.547  u_config.drops[6]$_SDFF_PP0_/D
    net3034                                       0.889  u_capture.g_slot[1].slot_owner[0]$_SDFFE_PP0P_/D
    net3808                                       0.502  u_frame_lock.result1_valid$_SDFF_PP0_/D
    u_capture.dropped                             0.231  u_capture.g_slot[0].slot_offset$_SDFFE_PP0P_/SCD
    u_config.access_valid                         0.175  u_rm_decoder.transform[3].butterfly_stage[0].line[8][1]$_DFF_P_/SCD
    worst slack through the patch's 21 nets: 0.174590 ns

::

    plh_top, mode func, corner slow, path delay max, nets of flow/plh_top/metal_eco_patch.tcl
    net                                           slack  endpoint
    _03700_                                       0.638  u_config.g_beats.count[2]$_SDFF_PP0_/D
    _03702_                                       0.371  u_config.g_beats.count[2]$_SDFF_PP0_/D
    _03897_                                       2.036  u_config.malformed_count[0]$_SDFF_PP0_/D
    _03898_                                       4.585  u_config.cfg_valid[2]$_SDFF_PP0_/D
    _04973_                                       2.844  u_report.response_data_q[46]$_DFF_P_/D
    _04974_                                           -  no timed path
    _04998_                                       1.905  u_report.response_data_q[33]$_DFF_P_/D
    _07770_                                       2.036  u_config.malformed_count[0]$_SDFF_PP0_/D
    _07825_                                       1.291  u_config.events_dropped_count[0]$_SDFF_PP0_/D
    _07828_                                       1.324  u_config.events_dropped_count[1]$_SDFF_PP0_/D
    _07831_                                       2.014  u_config.events_dropped_count[2]$_SDFF_PP0_/D
    eco_beats_held0                               0.371  u_config.g_beats.count[2]$_SDFF_PP0_/D
    eco_beats_held0_n                             0.371  u_config.g_beats.count[2]$_SDFF_PP0_/D
    eco_beats_held1                               0.811  u_config.g_beats.count[2]$_SDFF_PP0_/D
    eco_beats_held1_n                             0.811  u_config.g_beats.count[2]$_SDFF_PP0_/D
    eco_beats_held2                               1.697  u_config.g_beats.count[2]$_SDFF_PP0_/D
    eco_beats_held2_n                             1.697  u_config.g_beats.count[2]$_SDFF_PP0_/D
    eco_events_dropped_next0                      1.291  u_config.events_dropped_count[0]$_SDFF_PP0_/D
    eco_events_dropped_next1                      1.324  u_config.events_dropped_count[1]$_SDFF_PP0_/D
    eco_events_dropped_next2                      2.014  u_config.events_dropped_count[2]$_SDFF_PP0_/D
    eco_events_dropped_next2_n                    2.014  u_config.events_dropped_count[2]$_SDFF_PP0_/D
    eco_id_address_n                              3.427  u_report.response_data_q[33]$_DFF_P_/D
    eco_id_bit1                                   1.275  u_report.response_data_q[33]$_DFF_P_/D
    eco_id_bit1_n                                 1.275  u_report.response_data_q[33]$_DFF_P_/D
    eco_local_read_n                              5.619  u_report.response_data_q[32]$_DFF_P_/D
    eco_malformed                                 4.783  u_config.malformed_count[0]$_SDFF_PP0_/D
    eco_malformed_next0                           2.036  u_config.malformed_count[0]$_SDFF_PP0_/D
    eco_status_clear                              3.017  u_config.events_dropped_count[0]$_SDFF_PP0_/D
    eco_status_keep                               3.938  u_config.g_beats.u_gate.u_cell/GATE
    eco_status_load                               3.727  u_config.events_dropped_count[1]$_SDFF_PP0_/D
    eco_status_load_local                         3.727  u_config.events_dropped_count[1]$_SDFF_PP0_/D
    eco_status_read_local_n                       0.371  u_config.g_beats.count[2]$_SDFF_PP0_/D
    eco_status_read_n                             0.371  u_config.g_beats.count[2]$_SDFF_PP0_/D
    net6252                                       4.585  u_config.cfg_valid[2]$_SDFF_PP0_/D
    net6545                                       3.636  u_config.g_beats.count[10]$_SDFF_PP0_/D
    net9197                                       1.275  u_report.response_data_q[33]$_DFF_P_/D
    u_config.g_beats.count[0]                     2.663  u_config.g_beats.count[2]$_SDFF_PP0_/D
    u_config.g_beats.count[1]                     3.090  u_config.g_beats.count[2]$_SDFF_PP0_/D
    u_config.g_beats.count[2]                     3.740  u_config.g_beats.count[1]$_SDFF_PP0_/D
    u_config.local_read                           2.844  u_report.response_data_q[33]$_DFF_P_/D
    u_report.events_dropped[0]                    1.291  u_config.events_dropped_count[0]$_SDFF_PP0_/D
    u_report.events_dropped[1]                    1.417  u_config.events_dropped_count[0]$_SDFF_PP0_/D
    u_report.events_dropped[2]                    1.796  u_config.events_dropped_count[0]$_SDFF_PP0_/D
    worst slack through the patch's 43 nets: 0.371410 ns

::

    plh_top, mode func, corner fast, path delay min, nets of flow/plh_top/metal_eco_patch.tcl
    net                                           slack  endpoint
    _03700_                                       0.572  u_report.response_valid$_SDFF_PP0_/D
    _03702_                                       0.520  u_config.local_read$_SDFF_PP0_/D
    _03897_                                       0.682  u_config.malformed_count[0]$_SDFF_PP0_/D
    _03898_                                       0.369  u_config.g_beats.count[0]$_SDFF_PP0_/D
    _04973_                                       0.813  u_report.response_data_q[33]$_DFF_P_/D
    _04974_                                           -  no timed path
    _04998_                                       0.873  u_report.response_data_q[33]$_DFF_P_/D
    _07770_                                       0.433  u_config.malformed_count[0]$_SDFF_PP0_/D
    _07825_                                       0.666  u_config.events_dropped_count[0]$_SDFF_PP0_/D
    _07828_                                       0.704  u_config.events_dropped_count[1]$_SDFF_PP0_/D
    _07831_                                       0.537  u_config.events_dropped_count[2]$_SDFF_PP0_/D
    eco_beats_held0                               0.652  u_config.g_beats.count[0]$_SDFF_PP0_/D
    eco_beats_held0_n                             0.652  u_config.g_beats.count[0]$_SDFF_PP0_/D
    eco_beats_held1                               0.604  u_config.g_beats.count[2]$_SDFF_PP0_/D
    eco_beats_held1_n                             0.604  u_config.g_beats.count[2]$_SDFF_PP0_/D
    eco_beats_held2                               0.482  u_config.g_beats.count[2]$_SDFF_PP0_/D
    eco_beats_held2_n                             0.482  u_config.g_beats.count[2]$_SDFF_PP0_/D
    eco_events_dropped_next0                      0.519  u_config.events_dropped_count[0]$_SDFF_PP0_/D
    eco_events_dropped_next1                      0.530  u_config.events_dropped_count[1]$_SDFF_PP0_/D
    eco_events_dropped_next2                      0.380  u_config.events_dropped_count[2]$_SDFF_PP0_/D
    eco_events_dropped_next2_n                    0.380  u_config.events_dropped_count[2]$_SDFF_PP0_/D
    eco_id_address_n                              0.813  u_report.response_data_q[33]$_DFF_P_/D
    eco_id_bit1                                   0.747  u_report.response_data_q[33]$_DFF_P_/D
    eco_id_bit1_n                                 0.747  u_report.response_data_q[33]$_DFF_P_/D
    eco_local_read_n                              0.573  u_report.response_data_q[32]$_DFF_P_/D
    eco_malformed                                 0.682  u_config.malformed_count[0]$_SDFF_PP0_/D
    eco_malformed_next0                           0.433  u_config.malformed_count[0]$_SDFF_PP0_/D
    eco_status_clear                              0.323  u_config.malformed_count[11]$_SDFF_PP0_/D
    eco_status_keep                               0.484  u_config.g_beats.count[14]$_SDFF_PP0_/D
    eco_status_load                               0.560  u_config.malformed_count[0]$_SDFF_PP0_/D
    eco_status_load_local                         0.560  u_config.malformed_count[0]$_SDFF_PP0_/D
    eco_status_read_local_n                       0.679  u_config.malformed_count[11]$_SDFF_PP0_/D
    eco_status_read_n                             0.679  u_config.malformed_count[11]$_SDFF_PP0_/D
    net6252                                       0.323  u_config.malformed_count[11]$_SDFF_PP0_/D
    net6545                                       0.667  u_config.g_beats.count[11]$_SDFF_PP0_/D
    net9197                                       0.747  u_report.response_data_q[33]$_DFF_P_/D
    u_config.g_beats.count[0]                     0.258  u_config.g_beats.count[5]$_SDFF_PP0_/SCD
    u_config.g_beats.count[1]                     0.284  u_config.g_beats.count[4]$_SDFF_PP0_/SCD
    u_config.g_beats.count[2]                     0.197  u_report.response_data_q[20]$_DFF_P_/SCD
    u_config.local_read                           0.183  u_report.g_entry[4].entry[11]$_DFF_P_/SCD
    u_report.events_dropped[0]                    0.318  u_report.g_entry[5].entry[9]$_DFF_P_/SCD
    u_report.events_dropped[1]                    0.347  u_report.response_header_q[14]$_DFF_P_/SCD
    u_report.events_dropped[2]                    0.329  u_report.g_entry[4].entry[9]$_DFF_P_/SCD
    worst slack through the patch's 43 nets: 0.182885 ns

