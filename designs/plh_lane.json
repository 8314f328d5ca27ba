{
  "top": "plh_lane",
  "files": [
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
    "top": "plh_lane_tb",
    "files": [
      "tb/plh_lane_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/lane"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=workload",
      "+case=back_to_back,burst",
      "+case=config,low_snr_phase,phase_reference",
      "+case=midreset",
      "+case=missed_sof +tag_shift=2",
      "+case=slots_full,stronger_wins,slot_order",
      "+test=registers,counters",
      "+test=reset_before_events +case=stronger_wins,burst +events=6",
      "+test=first_cycle +case=stronger_wins",
      "+test=minreset +case=burst +seed=1 +verilator+rand+reset+2 +verilator+seed+1",
      "+test=race",
      "+test=burst,preempt,restart"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/plh_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/plh_lane.func.sdc"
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
