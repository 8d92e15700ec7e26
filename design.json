{
  "top": "fbc_chip",
  "files": [
    "rtl/fbc_sync.sv",
    "rtl/fbc_reset_sync.sv",
    "rtl/fbc_clock_gate.sv",
    "rtl/fbc_scan_port.sv",
    "rtl/fbc_sram.sv",
    "rtl/fbc_host_capture.sv",
    "rtl/fbc_host_timing.sv",
    "rtl/fbc_async_fifo.sv",
    "rtl/fbc_packet_parser.sv",
    "rtl/fbc_line_former.sv",
    "rtl/fbc_host_rx.sv",
    "rtl/fbc_ycocg_forward.sv",
    "rtl/fbc_code_length.sv",
    "rtl/fbc_candidate_loop.sv",
    "rtl/fbc_packer.sv",
    "rtl/fbc_encoder.sv",
    "rtl/fbc_line_buffer.sv",
    "rtl/fbc_unpacker.sv",
    "rtl/fbc_reconstruct.sv",
    "rtl/fbc_chroma_interp.sv",
    "rtl/fbc_ycocg_inverse.sv",
    "rtl/fbc_decoder.sv",
    "rtl/fbc_panel_tx.sv",
    "rtl/fbc_mbist.sv",
    "rtl/fbc_tap_controller.sv",
    "rtl/fbc_boundary_scan.sv",
    "rtl/fbc_tap.sv",
    "rtl/fbc_core.sv",
    "rtl/fbc_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.6806,
      "target_ns": 8.6806
    },
    {
      "port": "host_pclk",
      "period_ns": 17.3611,
      "target_ns": 17.3611
    },
    {
      "port": "jtag_tck",
      "period_ns": 50,
      "target_ns": 50
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fbc_chip_tb",
    "files": [
      "tb/fbc_tb_pkg.sv",
      "tb/fbc_sram_model.sv",
      "tb/fbc_chip_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=images",
      "+test=config",
      "+test=drift",
      "+test=overflow",
      "+test=underflow,line_drop,line_drop_below",
      "+test=resets",
      {
        "name": "test=reset_cdc",
        "plusargs": "+test=reset_cdc +verilator+rand+reset+2"
      },
      "+test=tap",
      "+test=mbist",
      "+test=stall",
      "+test=vertical_porch,short_frames,frame_lines,line_timing,short_after_long,sof_start,long_porch,early_hsync,closing_vsync,load_at_line_end,offset_fall,random_timing"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fbc_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
