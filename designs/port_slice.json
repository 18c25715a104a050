{
  "top": "port_slice",
  "files": [
    "rtl/clock_gate.v",
    "rtl/sram_beat_bank.v",
    "rtl/ecc_encode_128.v",
    "rtl/ecc_correct_128.v",
    "rtl/mbist_march.v",
    "rtl/tag_tracker.v",
    "rtl/delivery_queue.v",
    "rtl/rx_stage_bank.v",
    "rtl/receive_buffer.v",
    "rtl/ingress_output.v",
    "rtl/egress_path.v",
    "rtl/slice_config.v",
    "rtl/port_slice.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "fab_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ring_stop_tb",
    "files": [
      "rtl/stop_reset.v",
      "rtl/ring_lane.v",
      "rtl/inj_queue.v",
      "rtl/cresp_bcast.v",
      "rtl/cfg_decoder.v",
      "rtl/stop_mbist.v",
      "rtl/ring_stop.v",
      "tb/sram_activity_pkg.sv",
      "tb/rdr_reference.sv",
      "tb/ring_stop_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [],
    "seconds": 40,
    "instance": "dut.g_slice[0].u_slice",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=one_port",
      "+test=port_peak",
      "+test=responses",
      "+test=ecc",
      "+test=config",
      "+test=resets",
      "+test=mbist",
      "+test=reservation",
      "+test=same_bank",
      "+test=backpressure"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/rdr_reference.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_64x21"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/port_slice/config.mk",
    "sdc": [
      "constraints/port_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
