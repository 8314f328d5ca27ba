Worst paths of the signed-off build
===================================

The run records give each level's worst slack and the flat timing's, but
not the paths behind them. ``make check-paths`` times the lane alone and the
top alone as sign-off does (each level's sign-off netlist, its SDC by mode,
sign-off's extracted parasitics and the Liberty of the corner, with the
lane's timing view at the top), and both levels flat as ``check-flat``
does. It keeps the five worst setup paths at the slow corner in ``func``
and the five worst hold paths at the fast corner in ``func`` and ``shift``,
each with a limit computed from the path by the rule stated below.

It ran on a copy of the clean signed-off build of commit 883fe39 (its
sign-off folders, checks, final netlists and lane views), with nothing
rebuilt::

    make check-paths BUILD=/var/cache/goosefish/paths/build THREADS=2

The nine sessions and the summary took 20 s and the target exited 0. The
level figures agree with sign-off's own run of the same build, except hold
at output ports, which is explained under `Output hold against sign-off`_:

.. list-table::
   :header-rows: 1

   * - Timing
     - Check
     - This check (ns)
     - Sign-off or ``check-flat`` (ns)
   * - lane alone
     - setup, ``func``, slow
     - +0.0673
     - +0.0669
   * - lane alone
     - hold, ``func``, fast
     - +0.0375
     - +0.0376
   * - top alone
     - setup, ``func``, slow
     - +0.2692
     - +0.2700
   * - top alone
     - hold, ``func``, fast
     - +0.0699 (``ch3_ready``)
     - +0.1047 (``u_census1.entry[61]``; ``ch3_ready`` +0.1612)
   * - flat
     - setup, ``func``, slow
     - +0.122
     - +0.122
   * - flat
     - hold, ``func`` and ``shift``, fast
     - +0.034
     - +0.034

The sub-picosecond differences come from the port budgets' reference
register, the one nearest the mean clock arrival, which the two timers pick
differently (at the lane's slow corner ``line[2][8]`` here and
``line[9][7]`` in sign-off, both in ``u_rm_decoder.transform``).

Worst paths
-----------

The tables are the generated ``worst_paths.rst`` of that run.

Setup paths are at the slow corner in mode ``func``, hold paths at the
fast corner in ``func`` and ``shift``. Times are in ns. Skew is the
capture clock arrival minus the launch clock arrival, at the end and start
registers, at a port's reference register, or at the clock pin of a lane
view (whose own tree is inside its arcs). The check is the end's setup or
hold requirement, or the port's output delay.

The limit is the largest term that works against the path. For setup
these are the start's delay (clock to Q, SRAM access, the lane view's
clock to output, or the input delay), the logic cells, the wires, the
negative part of the skew and the check. For hold they are the positive
part of the skew and the check. The largest stage is the data path cell
with the largest delay, with its load and output slew.

.. list-table::
   :header-rows: 1
   :widths: 12 6 6 6 7 25 25 13

   * - Timing
     - Check
     - Mode
     - Corner
     - Slack
     - Start
     - End
     - Limit
   * - lane alone
     - setup
     - ``func``
     - slow
     - +0.067
     - ``scan_in[3]``
     - ``u_hdr_out.hdr_signal[2]$_DFFE_PP_/SCD``
     - input delay 7.500
   * - lane alone
     - hold
     - ``func``
     - fast
     - +0.037
     - ``scan_in[0]``
     - ``u_rm_decoder.transform[1].butterfly_stage[0].line[8][8]$_DFF_P_/SCD``
     - skew 0.089
   * - lane alone
     - hold
     - ``shift``
     - fast
     - +0.037
     - ``scan_in[0]``
     - ``u_rm_decoder.transform[1].butterfly_stage[0].line[8][8]$_DFF_P_/SCD``
     - skew 0.089
   * - top alone
     - setup
     - ``func``
     - slow
     - +0.269
     - ``u_host_parser.request[2]$_DFFE_PP_/Q``
     - ``u_report.response_data_q[32]$_DFFE_PP_/D``
     - logic 7.189
   * - top alone
     - hold
     - ``func``
     - fast
     - +0.070
     - ``u_station3.ch_ready$_SDFF_PP0_/Q``
     - ``ch3_ready``
     - skew 0.138
   * - top alone
     - hold
     - ``shift``
     - fast
     - +0.070
     - ``u_station3.ch_ready$_SDFF_PP0_/Q``
     - ``ch3_ready``
     - skew 0.138
   * - flat
     - setup
     - ``func``
     - slow
     - +0.122
     - ``u_lane1/u_esn0.even_energy[0]$_DFF_P_/Q``
     - ``u_lane1/u_esn0.noise_sum[32]$_DFF_P_/D``
     - logic 7.528
   * - flat
     - hold
     - ``func``
     - fast
     - +0.034
     - ``u_station3.ch_ready$_SDFF_PP0_/Q``
     - ``ch3_ready``
     - skew 0.183
   * - flat
     - hold
     - ``shift``
     - fast
     - +0.034
     - ``u_station3.ch_ready$_SDFF_PP0_/Q``
     - ``ch3_ready``
     - skew 0.183

Lane alone, setup in func at the slow corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 6 18 18 16 6 10 10 16

   * - Slack
     - Start
     - End
     - Data arrival
     - Skew
     - Check
     - Limit
     - Largest stage
   * - +0.067
     - ``scan_in[3]``
     - ``u_hdr_out.hdr_signal[2]$_DFFE_PP_/SCD``
     - input delay 7.500, cells 0.358, wires 0.003
     - -0.170
     - setup time 0.337
     - input delay 7.500
     - ``input85`` (sg13g2_dlygate4sd1_1) 0.244 ns, 5.0 fF, slew 0.042 ns
   * - +0.110
     - ``scan_in[1]``
     - ``u_hdr_out.hdr_valid$_SDFF_PP0_/SCD``
     - input delay 7.500, cells 0.282, wires 0.006
     - -0.172
     - setup time 0.365
     - input delay 7.500
     - ``input83`` (sg13g2_buf_2) 0.184 ns, 39.0 fF, slew 0.117 ns
   * - +0.122
     - ``u_esn0.even_energy[0]$_DFF_P_/Q``
     - ``u_esn0.noise_sum[32]$_DFF_P_/D``
     - clock to Q 0.372, cells 7.522, wires 0.027
     - -0.187
     - setup time 0.364
     - logic 7.522
     - ``_30168_`` (sg13g2_a221oi_1) 0.263 ns, 4.0 fF, slew 0.183 ns
   * - +0.134
     - ``scan_in[2]``
     - ``u_hdr_out.hdr_time[9]$_DFFE_PP_/SCD``
     - input delay 7.500, cells 0.242, wires 0.005
     - -0.173
     - setup time 0.380
     - input delay 7.500
     - ``input84`` (sg13g2_buf_1) 0.237 ns, 33.0 fF, slew 0.219 ns
   * - +0.155
     - ``scan_in[0]``
     - ``u_rm_decoder.transform[1].butterfly_stage[0].line[8][8]$_DFF_P_/SCD``
     - input delay 7.500, cells 0.227, wires 0.010
     - -0.182
     - setup time 0.361
     - input delay 7.500
     - ``input82`` (sg13g2_buf_2) 0.221 ns, 53.0 fF, slew 0.178 ns

Lane alone, hold in func at the fast corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 6 18 18 16 6 10 10 16

   * - Slack
     - Start
     - End
     - Data arrival
     - Skew
     - Check
     - Limit
     - Largest stage
   * - +0.037
     - ``scan_in[0]``
     - ``u_rm_decoder.transform[1].butterfly_stage[0].line[8][8]$_DFF_P_/SCD``
     - input delay 0.000, cells 0.070, wires 0.008
     - +0.089
     - hold time -0.098
     - skew 0.089
     - ``input82`` (sg13g2_buf_2) 0.069 ns, 43.0 fF, slew 0.054 ns
   * - +0.044
     - ``scan_in[2]``
     - ``u_hdr_out.hdr_time[9]$_DFFE_PP_/SCD``
     - input delay 0.000, cells 0.073, wires 0.004
     - +0.084
     - hold time -0.101
     - skew 0.084
     - ``input84`` (sg13g2_buf_1) 0.071 ns, 27.0 fF, slew 0.062 ns
   * - +0.058
     - ``u_hdr_out.hdr_expected$_DFFE_PP_/Q``
     - ``hdr_expected``
     - clock to Q 0.139, cells 0.054, wires 0.001
     - +0.099
     - output delay 0.000
     - skew 0.099
     - ``output111`` (sg13g2_buf_1) 0.054 ns, 10.0 fF, slew 0.028 ns
   * - +0.058
     - ``u_hdr_out.hdr_noise[7]$_DFFE_PP_/Q``
     - ``scan_out[3]``
     - clock to Q 0.138, cells 0.057, wires 0.000
     - +0.100
     - output delay 0.000
     - skew 0.100
     - ``output178`` (sg13g2_buf_2) 0.056 ns, 12.0 fF, slew 0.024 ns
   * - +0.058
     - ``u_hdr_out.hdr_state[1]$_DFFE_PP_/Q``
     - ``hdr_state[1]``
     - clock to Q 0.140, cells 0.054, wires 0.001
     - +0.099
     - output delay 0.000
     - skew 0.099
     - ``output138`` (sg13g2_buf_1) 0.054 ns, 10.0 fF, slew 0.028 ns

Lane alone, hold in shift at the fast corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 6 18 18 16 6 10 10 16

   * - Slack
     - Start
     - End
     - Data arrival
     - Skew
     - Check
     - Limit
     - Largest stage
   * - +0.037
     - ``scan_in[0]``
     - ``u_rm_decoder.transform[1].butterfly_stage[0].line[8][8]$_DFF_P_/SCD``
     - input delay 0.000, cells 0.070, wires 0.008
     - +0.089
     - hold time -0.098
     - skew 0.089
     - ``input82`` (sg13g2_buf_2) 0.069 ns, 43.0 fF, slew 0.054 ns
   * - +0.044
     - ``scan_in[2]``
     - ``u_hdr_out.hdr_time[9]$_DFFE_PP_/SCD``
     - input delay 0.000, cells 0.073, wires 0.004
     - +0.084
     - hold time -0.101
     - skew 0.084
     - ``input84`` (sg13g2_buf_1) 0.071 ns, 27.0 fF, slew 0.062 ns
   * - +0.058
     - ``u_hdr_out.hdr_expected$_DFFE_PP_/Q``
     - ``hdr_expected``
     - clock to Q 0.139, cells 0.054, wires 0.001
     - +0.099
     - output delay 0.000
     - skew 0.099
     - ``output111`` (sg13g2_buf_1) 0.054 ns, 10.0 fF, slew 0.028 ns
   * - +0.058
     - ``u_hdr_out.hdr_noise[7]$_DFFE_PP_/Q``
     - ``scan_out[3]``
     - clock to Q 0.138, cells 0.057, wires 0.000
     - +0.100
     - output delay 0.000
     - skew 0.100
     - ``output178`` (sg13g2_buf_2) 0.056 ns, 12.0 fF, slew 0.024 ns
   * - +0.058
     - ``u_hdr_out.hdr_state[1]$_DFFE_PP_/Q``
     - ``hdr_state[1]``
     - clock to Q 0.140, cells 0.054, wires 0.001
     - +0.099
     - output delay 0.000
     - skew 0.099
     - ``output138`` (sg13g2_buf_1) 0.054 ns, 10.0 fF, slew 0.028 ns

Top alone, setup in func at the slow corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 6 18 18 16 6 10 10 16

   * - Slack
     - Start
     - End
     - Data arrival
     - Skew
     - Check
     - Limit
     - Largest stage
   * - +0.269
     - ``u_host_parser.request[2]$_DFFE_PP_/Q``
     - ``u_report.response_data_q[32]$_DFFE_PP_/D``
     - clock to Q 0.413, cells 7.189, wires 0.175
     - -0.189
     - setup time 0.337
     - logic 7.189
     - ``_13533_`` (sg13g2_o21ai_1) 1.544 ns, 106.0 fF, slew 1.602 ns
   * - +0.414
     - ``u_host_parser.request[9]$_DFFE_PP_/Q``
     - ``u_config.malformed_count[6]$_SDFF_PP0_/D``
     - clock to Q 0.420, cells 6.997, wires 0.155
     - -0.236
     - setup time 0.351
     - logic 6.997
     - ``remap1170`` (sg13g2_and2_2) 0.650 ns, 196.0 fF, slew 0.630 ns
   * - +0.418
     - ``u_reset_ctrl.census_reset_n$_DFF_P_/Q``
     - ``u_census1.u_update_gate.u_cell/GATE``
     - clock to Q 0.427, cells 6.158, wires 0.292
     - -0.810
     - setup time 0.565
     - logic 6.158
     - ``_12402_`` (sg13g2_nand2_1) 1.360 ns, 181.0 fF, slew 1.679 ns
   * - +0.466
     - ``u_host_parser.request[9]$_DFFE_PP_/Q``
     - ``u_config.malformed_count[7]$_SDFF_PP0_/D``
     - clock to Q 0.420, cells 6.956, wires 0.154
     - -0.236
     - setup time 0.340
     - logic 6.956
     - ``remap1170`` (sg13g2_and2_2) 0.650 ns, 196.0 fF, slew 0.630 ns
   * - +0.485
     - ``u_host_parser.request[9]$_DFFE_PP_/Q``
     - ``u_config.malformed_count[4]$_SDFF_PP0_/D``
     - clock to Q 0.420, cells 6.935, wires 0.153
     - -0.238
     - setup time 0.341
     - logic 6.935
     - ``remap1170`` (sg13g2_and2_2) 0.650 ns, 196.0 fF, slew 0.630 ns

Top alone, hold in func at the fast corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 6 18 18 16 6 10 10 16

   * - Slack
     - Start
     - End
     - Data arrival
     - Skew
     - Check
     - Limit
     - Largest stage
   * - +0.070
     - ``u_station3.ch_ready$_SDFF_PP0_/Q``
     - ``ch3_ready``
     - clock to Q 0.142, cells 0.092, wires 0.002
     - +0.138
     - output delay 0.000
     - skew 0.138
     - ``hold2648`` (sg13g2_buf_1) 0.048 ns, 10.0 fF, slew 0.027 ns
   * - +0.096
     - ``u_station1.ch_ready$_SDFF_PP0_/Q``
     - ``ch1_ready``
     - clock to Q 0.144, cells 0.129, wires 0.001
     - +0.151
     - output delay 0.000
     - skew 0.151
     - ``hold175`` (sg13g2_buf_1) 0.048 ns, 10.0 fF, slew 0.027 ns
   * - +0.099
     - ``u_station0.ch_ready$_SDFF_PP0_/Q``
     - ``ch0_ready``
     - clock to Q 0.152, cells 0.131, wires 0.002
     - +0.158
     - output delay 0.000
     - skew 0.158
     - ``hold172`` (sg13g2_buf_1) 0.048 ns, 10.0 fF, slew 0.028 ns
   * - +0.105
     - ``u_report.queue[24]$_DFFE_PP_/Q``
     - ``u_census1.entry[61]$_DFF_P_/SCD``
     - clock to Q 0.149, cells 0.000, wires 0.001
     - +0.177
     - hold time -0.097
     - skew 0.177
     - none
   * - +0.106
     - ``u_report.queue[165]$_DFFE_PP_/Q``
     - ``u_census3.entry[63]$_DFF_P_/SCD``
     - clock to Q 0.147, cells 0.000, wires 0.001
     - +0.173
     - hold time -0.096
     - skew 0.173
     - none

Top alone, hold in shift at the fast corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 6 18 18 16 6 10 10 16

   * - Slack
     - Start
     - End
     - Data arrival
     - Skew
     - Check
     - Limit
     - Largest stage
   * - +0.070
     - ``u_station3.ch_ready$_SDFF_PP0_/Q``
     - ``ch3_ready``
     - clock to Q 0.142, cells 0.092, wires 0.002
     - +0.138
     - output delay 0.000
     - skew 0.138
     - ``hold2648`` (sg13g2_buf_1) 0.048 ns, 10.0 fF, slew 0.027 ns
   * - +0.096
     - ``u_station1.ch_ready$_SDFF_PP0_/Q``
     - ``ch1_ready``
     - clock to Q 0.144, cells 0.129, wires 0.001
     - +0.151
     - output delay 0.000
     - skew 0.151
     - ``hold175`` (sg13g2_buf_1) 0.048 ns, 10.0 fF, slew 0.027 ns
   * - +0.099
     - ``u_station0.ch_ready$_SDFF_PP0_/Q``
     - ``ch0_ready``
     - clock to Q 0.152, cells 0.131, wires 0.002
     - +0.158
     - output delay 0.000
     - skew 0.158
     - ``hold172`` (sg13g2_buf_1) 0.048 ns, 10.0 fF, slew 0.028 ns
   * - +0.105
     - ``u_report.queue[24]$_DFFE_PP_/Q``
     - ``u_census1.entry[61]$_DFF_P_/SCD``
     - clock to Q 0.149, cells 0.000, wires 0.001
     - +0.177
     - hold time -0.097
     - skew 0.177
     - none
   * - +0.106
     - ``u_report.queue[165]$_DFFE_PP_/Q``
     - ``u_census3.entry[63]$_DFF_P_/SCD``
     - clock to Q 0.147, cells 0.000, wires 0.001
     - +0.173
     - hold time -0.096
     - skew 0.173
     - none

Flat, setup in func at the slow corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 6 18 18 16 6 10 10 16

   * - Slack
     - Start
     - End
     - Data arrival
     - Skew
     - Check
     - Limit
     - Largest stage
   * - +0.122
     - ``u_lane1/u_esn0.even_energy[0]$_DFF_P_/Q``
     - ``u_lane1/u_esn0.noise_sum[32]$_DFF_P_/D``
     - clock to Q 0.372, cells 7.528, wires 0.021
     - -0.288
     - setup time 0.364
     - logic 7.528
     - ``u_lane1/_30168_`` (sg13g2_a221oi_1) 0.263 ns, 4.0 fF, slew 0.183 ns
   * - +0.122
     - ``u_lane2/u_esn0.even_energy[0]$_DFF_P_/Q``
     - ``u_lane2/u_esn0.noise_sum[32]$_DFF_P_/D``
     - clock to Q 0.372, cells 7.529, wires 0.020
     - -0.295
     - setup time 0.364
     - logic 7.529
     - ``u_lane2/_30168_`` (sg13g2_a221oi_1) 0.263 ns, 4.0 fF, slew 0.183 ns
   * - +0.122
     - ``u_lane3/u_esn0.even_energy[0]$_DFF_P_/Q``
     - ``u_lane3/u_esn0.noise_sum[32]$_DFF_P_/D``
     - clock to Q 0.372, cells 7.528, wires 0.021
     - -0.290
     - setup time 0.364
     - logic 7.528
     - ``u_lane3/_30168_`` (sg13g2_a221oi_1) 0.263 ns, 4.0 fF, slew 0.183 ns
   * - +0.122
     - ``u_lane0/u_esn0.even_energy[0]$_DFF_P_/Q``
     - ``u_lane0/u_esn0.noise_sum[32]$_DFF_P_/D``
     - clock to Q 0.372, cells 7.529, wires 0.020
     - -0.287
     - setup time 0.364
     - logic 7.529
     - ``u_lane0/_30168_`` (sg13g2_a221oi_1) 0.263 ns, 4.0 fF, slew 0.183 ns
   * - +0.257
     - ``u_lane3/u_esn0.even_energy[0]$_DFF_P_/Q``
     - ``u_lane3/u_esn0.noise_sum[31]$_DFF_P_/D``
     - clock to Q 0.372, cells 7.413, wires 0.021
     - -0.290
     - setup time 0.345
     - logic 7.413
     - ``u_lane3/_24782_`` (sg13g2_o21ai_1) 0.231 ns, 10.0 fF, slew 0.196 ns

Flat, hold in func at the fast corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 6 18 18 16 6 10 10 16

   * - Slack
     - Start
     - End
     - Data arrival
     - Skew
     - Check
     - Limit
     - Largest stage
   * - +0.034
     - ``u_station3.ch_ready$_SDFF_PP0_/Q``
     - ``ch3_ready``
     - clock to Q 0.142, cells 0.092, wires 0.002
     - +0.183
     - output delay 0.000
     - skew 0.183
     - ``hold2648`` (sg13g2_buf_1) 0.048 ns, 10.0 fF, slew 0.027 ns
   * - +0.060
     - ``u_station1.ch_ready$_SDFF_PP0_/Q``
     - ``ch1_ready``
     - clock to Q 0.144, cells 0.129, wires 0.001
     - +0.196
     - output delay 0.000
     - skew 0.196
     - ``hold175`` (sg13g2_buf_1) 0.048 ns, 10.0 fF, slew 0.027 ns
   * - +0.063
     - ``u_station0.ch_ready$_SDFF_PP0_/Q``
     - ``ch0_ready``
     - clock to Q 0.152, cells 0.131, wires 0.002
     - +0.203
     - output delay 0.000
     - skew 0.203
     - ``hold172`` (sg13g2_buf_1) 0.048 ns, 10.0 fF, slew 0.028 ns
   * - +0.073
     - ``u_station2.ch_ready$_SDFF_PP0_/Q``
     - ``ch2_ready``
     - clock to Q 0.143, cells 0.128, wires 0.003
     - +0.182
     - output delay 0.000
     - skew 0.182
     - ``hold180`` (sg13g2_buf_1) 0.048 ns, 10.0 fF, slew 0.028 ns
   * - +0.073
     - ``u_lane3/u_carrier_ctx.g_window[4].entry[92]$_SDFF_PP0_/Q``
     - ``u_lane3/u_rm_decoder.result_x[15]$_DFFE_PP_/SCD``
     - clock to Q 0.141, cells 0.000, wires 0.000
     - +0.168
     - hold time -0.096
     - skew 0.168
     - none

Flat, hold in shift at the fast corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 6 18 18 16 6 10 10 16

   * - Slack
     - Start
     - End
     - Data arrival
     - Skew
     - Check
     - Limit
     - Largest stage
   * - +0.034
     - ``u_station3.ch_ready$_SDFF_PP0_/Q``
     - ``ch3_ready``
     - clock to Q 0.142, cells 0.092, wires 0.002
     - +0.183
     - output delay 0.000
     - skew 0.183
     - ``hold2648`` (sg13g2_buf_1) 0.048 ns, 10.0 fF, slew 0.027 ns
   * - +0.060
     - ``u_station1.ch_ready$_SDFF_PP0_/Q``
     - ``ch1_ready``
     - clock to Q 0.144, cells 0.129, wires 0.001
     - +0.196
     - output delay 0.000
     - skew 0.196
     - ``hold175`` (sg13g2_buf_1) 0.048 ns, 10.0 fF, slew 0.027 ns
   * - +0.063
     - ``u_station0.ch_ready$_SDFF_PP0_/Q``
     - ``ch0_ready``
     - clock to Q 0.152, cells 0.131, wires 0.002
     - +0.203
     - output delay 0.000
     - skew 0.203
     - ``hold172`` (sg13g2_buf_1) 0.048 ns, 10.0 fF, slew 0.028 ns
   * - +0.073
     - ``u_station2.ch_ready$_SDFF_PP0_/Q``
     - ``ch2_ready``
     - clock to Q 0.143, cells 0.128, wires 0.003
     - +0.182
     - output delay 0.000
     - skew 0.182
     - ``hold180`` (sg13g2_buf_1) 0.048 ns, 10.0 fF, slew 0.028 ns
   * - +0.073
     - ``u_lane3/u_carrier_ctx.g_window[4].entry[92]$_SDFF_PP0_/Q``
     - ``u_lane3/u_rm_decoder.result_x[15]$_DFFE_PP_/SCD``
     - clock to Q 0.141, cells 0.000, wires 0.000
     - +0.168
     - hold time -0.096
     - skew 0.168
     - none

Lane setup at the scan inputs
-----------------------------

The lane's worst setup path runs from ``scan_in[3]`` to the scan data pin
(``SCD``) of ``u_hdr_out.hdr_signal[2]``, the first flop of chain 3. The pin
is on the lane's east edge at y = 483.8 um. The input buffer ``input85``, a
``sg13g2_buf_8`` that the repair after the clock tree turned into a
``sg13g2_dlygate4sd1_1``, and two inverters added by setup repair sit
within 10 um of it, and the flop is 140 um to the south at
(2181.1, 344.0) um in the header formatter. Chains 0 to 2 follow at +0.110
to +0.155 ns. The path is timed in ``func`` although ``scan_en`` is held at
0, because the flop's ``SCD`` setup check carries no condition on ``SCE``.

The port budget limits it. The input delay of 7.5 ns counts from the
reference register's clock arrival (1.956 ns), which leaves 1.195 ns of the
period. The capture flop is clocked 0.170 ns before that reference, the
setup uncertainty takes 0.260 ns and the ``SCD`` setup of
``sg13g2_sdfrbpq_2`` 0.337 ns, so the lane's own 0.361 ns (0.244 ns of it in
the delay cell) leaves +0.067 ns.

The lane's scan budget is larger than the routed top needs. It was raised
from 6.5 to 7.5 ns on the placed top with ideal clocks (see
``lane_budgets.rst``). In the flat timing of this build the top delivers
the scan inputs at most 5.95 ns after the flat reference arrival (lane 3,
``scan_in[0]``), 3.5 ns of it the top's own pin budget, and the path above
has +2.35 ns there. If the lane's margin went negative, the next fix is to
lower the ``func`` input delay of ``scan_en`` and ``scan_in`` in
``constraints/plh_lane.func.sdc`` to 7.0 ns, which still leaves the top
1.05 ns, together with the budget table of the specification. The lane's
worst setup path would then be the estimator's noise sum
(``u_esn0.even_energy[0]`` to ``u_esn0.noise_sum[32]``, +0.122 ns, 7.5 ns of
logic). Without a rebuild, ``input85`` can become a ``sg13g2_buf_2``, which
gains 0.137 ns of setup and costs 0.048 ns of hold at the fast corner.

Flat hold at the ready outputs
------------------------------

The flat timing's worst hold path, in ``func`` and ``shift`` alike, runs
from station 3's ready register ``u_station3.ch_ready`` to the output
``ch3_ready``. Register and pin sit together on the west edge, level with
lane 3, at (0, 1871.1) and (0.4, 1885.8) um, about 1.87 mm north of the
clock entry. The data passes the port buffer ``output188`` and the hold
buffer ``hold2648``, both ``sg13g2_buf_1``, and reaches the pin at 1.293 ns,
0.236 ns after the register's clock.

The port's minimum output delay of 0 ns counts from the register nearest
the mean clock arrival. In the flat design that is
``u_lane3/u_config.drops[0]``, with a late arrival of 1.240 ns, because lane
flops are 20,732 of the 22,877 sinks. The skew of 0.183 ns from the station
register to that reference limits the path: with 0.050 ns of hold
uncertainty and 0.032 ns of pessimism removed, the data must not arrive
before 1.258 ns. The top alone counts from its own registers' mean
(``u_report.queue[357]``, 1.195 ns), so the same path has +0.070 ns there,
above the flow's hold margin of 0.03 ns. The other ready outputs follow at
+0.060 (``ch1_ready``), +0.063 (``ch0_ready``) and +0.073 ns
(``ch2_ready``), and the first path inside a lane at +0.073 ns (lane 3, a
scan step from ``u_carrier_ctx`` to ``u_rm_decoder.result_x[15]``).

If it went negative, the ready outputs need more delay. Swapping
``hold2648`` for ``sg13g2_dlygate4sd3_1`` raised the path to +0.231 ns in a
timing session on this build, while its setup at the slow corner fell from
+4.018 to +3.496 ns. ``sg13g2_dlygate4sd1_1`` gave only +0.075 ns. The same
swap is due on ``hold175``, ``hold172`` and ``hold180`` (``ch1_ready``,
``ch0_ready``, ``ch2_ready``). In a rebuild, the top's repair must cover the
0.045 ns by which the flat mean arrival is later than the top's own, for
example with ``hold_margin`` 0.08 instead of 0.03 in
``flow/plh_top/settings.tcl``. That margin applies to every hold path of the
top and will add hold buffers (5.52% of standard-cell area now, limit 10%).

.. list-table::
   :header-rows: 1

   * - Trial on this build
     - Path
     - Before (ns)
     - After (ns)
   * - lane ``func`` scan input delay 7.0 ns instead of 7.5 ns
     - lane worst setup
     - +0.067 (``scan_in[3]``)
     - +0.122 (``u_esn0.noise_sum[32]``)
   * - ``input85`` as ``sg13g2_buf_2``
     - ``scan_in[3]`` to ``hdr_signal[2]``: setup slow, hold fast
     - +0.067, +0.090
     - +0.204, +0.042
   * - ``hold2648`` as ``sg13g2_dlygate4sd1_1``
     - ``ch3_ready`` flat: hold fast, setup slow
     - +0.034, +4.018
     - +0.075, +3.889
   * - ``hold2648`` as ``sg13g2_dlygate4sd3_1``
     - ``ch3_ready`` flat: hold fast, setup slow
     - +0.034, +4.018
     - +0.231, +3.496

The budget trial ran ``make check-paths-lane-func-slow`` from a scratch
checkout with the changed SDC. The cell trials swapped the cell in a timing
session that loads the design as the check does, so placement and
parasitics are those of the signed-off layout.

Output hold against sign-off
----------------------------

Hold at an output port comes out lower here than in sign-off's run of the
same level. ``ch3_ready`` has +0.070 ns at the top alone against +0.161 ns
in sign-off, and the lane's ``hdr_expected`` +0.058 against +0.123 ns, while
input ports and register paths agree. The timer that runs the flow and the
project's checks counts a minimum output delay from the late arrival of the
reference register, with pessimism removal. Sign-off's figures fit a count
from the early arrival without it: its top reference ``u_report.queue[477]``
has a mean arrival of 1.138 ns and a late one of 1.195 ns, so an early one
of 1.082 ns, and 1.293 - 1.082 - 0.050 gives its +0.161 ns. At the flat
reference the arrivals are 1.122 ns early and 1.240 ns late, so by
sign-off's convention the flat ``ch3_ready`` path would have about
+0.121 ns (1.293 - 1.122 - 0.050). The flat figure of +0.034 ns therefore
errs on the safe side, and the flow's hold repair works to the same
stricter figure.

Not checked
-----------

* Each section keeps the worst path to each of its five worst endpoints.
  Other paths to those endpoints are not listed.
* At a lane view (the top alone), skew is taken at the lane's clock pin,
  and the lane's own tree is inside the view's arcs.
* The cell trials were neither placed nor routed, and the budget trial did
  not rebuild the lane.
