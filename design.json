{
  "top": "plh_top",
  "files": [
    "rtl/plh_top.v",
    "rtl/plh_reset_ctrl.v",
    "rtl/plh_station.v",
    "rtl/plh_census_bank.v",
    "rtl/plh_sram_census.v",
    "rtl/plh_host_parser.v",
    "rtl/plh_config.v",
    "rtl/plh_report.v",
    "rtl/plh_lane.v",
    "rtl/plh_lane_config.v",
    "rtl/plh_carrier_ctx.v",
    "rtl/plh_sof_corr.v",
    "rtl/plh_frame_lock.v",
    "rtl/plh_capture.v",
    "rtl/plh_sram_capture.v",
    "rtl/plh_rm_decoder.v",
    "rtl/plh_esn0.v",
    "rtl/plh_hdr_out.v",
    "rtl/plh_clock_gate.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "plh_top_tb",
    "files": [
      "tb/plh_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=workload",
      "+case=census",
      "+case=malformed",
      "+case=stall",
      "+case=config",
      "+test=reset_traffic +case=census +reset_line=20000",
      "+test=reset_traffic +case=workload +reset_line=40000 +reset_cycles=8",
      "+test=reset_packet,counters",
      "+test=first_cycle +case=census",
      "+test=first_cycle +case=config",
      "+test=minreset +case=config +seed=1 +verilator+rand+reset+2 +verilator+seed+1",
      "+test=clean"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/plh_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "plh_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/plh_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
