{
  "top": "fdec",
  "files": [
    "build/eco/src/rtl/fdec_pkg.sv",
    "build/eco/src/rtl/fdec_packet_pkg.sv",
    "build/eco/src/rtl/fdec.sv",
    "build/eco/src/rtl/fdec_buffer.sv",
    "build/eco/src/rtl/fdec_chase.sv",
    "build/eco/src/rtl/fdec_chase_lrp.sv",
    "build/eco/src/rtl/fdec_chase_select.sv",
    "build/eco/src/rtl/fdec_clock_buf.sv",
    "build/eco/src/rtl/fdec_clock_gate.sv",
    "build/eco/src/rtl/fdec_clock_mux.sv",
    "build/eco/src/rtl/fdec_clocks.sv",
    "build/eco/src/rtl/fdec_deint_read.sv",
    "build/eco/src/rtl/fdec_deint_write.sv",
    "build/eco/src/rtl/fdec_descramble.sv",
    "build/eco/src/rtl/fdec_framer.sv",
    "build/eco/src/rtl/fdec_gear.sv",
    "build/eco/src/rtl/fdec_lane.sv",
    "build/eco/src/rtl/fdec_lane_out.sv",
    "build/eco/src/rtl/fdec_merge.sv",
    "build/eco/src/rtl/fdec_output.sv",
    "build/eco/src/rtl/fdec_packet.sv",
    "build/eco/src/rtl/fdec_regs.sv",
    "build/eco/src/rtl/fdec_resets.sv",
    "build/eco/src/rtl/fdec_reslice.sv",
    "build/eco/src/rtl/fdec_slicer.sv",
    "build/eco/src/rtl/fdec_sram_2p.sv",
    "build/eco/src/rtl/fdec_sync.sv"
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
      "build/eco/src/tb/fdec_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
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
  "model": "build/eco/src/model/fdec_model.py",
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
