{
  "top": "fdec",
  "files": [
    "rtl/fdec_pkg.sv",
    "rtl/fdec_packet_pkg.sv",
    "rtl/fdec.sv",
    "rtl/fdec_buffer.sv",
    "rtl/fdec_chase.sv",
    "rtl/fdec_chase_lrp.sv",
    "rtl/fdec_chase_select.sv",
    "rtl/fdec_clock_buf.sv",
    "rtl/fdec_clock_gate.sv",
    "rtl/fdec_clock_mux.sv",
    "rtl/fdec_clocks.sv",
    "rtl/fdec_deint_read.sv",
    "rtl/fdec_deint_write.sv",
    "rtl/fdec_descramble.sv",
    "rtl/fdec_framer.sv",
    "rtl/fdec_gear.sv",
    "rtl/fdec_lane.sv",
    "rtl/fdec_lane_out.sv",
    "rtl/fdec_merge.sv",
    "rtl/fdec_output.sv",
    "rtl/fdec_packet.sv",
    "rtl/fdec_regs.sv",
    "rtl/fdec_resets.sv",
    "rtl/fdec_reslice.sv",
    "rtl/fdec_slicer.sv",
    "rtl/fdec_sram_2p.sv",
    "rtl/fdec_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_sym",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_sym_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_dec_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_pkt_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fdec_tb",
    "files": [
      "tb/fdec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=chase",
      "+test=errors",
      "+test=skew",
      "+test=reset_sym",
      "+test=reset_dec",
      "+test=reset_pkt",
      "+test=lockloss",
      "+test=backpressure",
      "+test=regs",
      "+test=starts",
      "+test=align +verilator+rand+reset+2 +verilator+seed+10"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fdec_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "fdec_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/top.tcl",
    "sdc": [
      "constraints/fdec_func.sdc",
      "constraints/fdec_shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
