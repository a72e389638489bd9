{
  "top": "vcat_rx",
  "files": [
    "rtl/common/vcat_pkg.sv",
    "rtl/ihp/vcat_clock_gate.sv",
    "rtl/ihp/vcat_dbuf_ram.sv",
    "rtl/ihp/vcat_fifo_ram.sv",
    "rtl/ihp/vcat_reset_sync.sv",
    "rtl/ihp/vcat_sync.sv",
    "rtl/au4/vcat_arm_control.sv",
    "rtl/au4/vcat_arm_receive.sv",
    "rtl/au4/vcat_au4.sv",
    "rtl/au4/vcat_bank_read.sv",
    "rtl/au4/vcat_buffer_write.sv",
    "rtl/au4/vcat_config_rx.sv",
    "rtl/au4/vcat_config_tx.sv",
    "rtl/au4/vcat_count_rx.sv",
    "rtl/au4/vcat_count_tx.sv",
    "rtl/au4/vcat_event_sync.sv",
    "rtl/au4/vcat_h4_capture.sv",
    "rtl/au4/vcat_lcas_check.sv",
    "rtl/au4/vcat_line_input.sv",
    "rtl/au4/vcat_member_counters.sv",
    "rtl/au4/vcat_member_status.sv",
    "rtl/au4/vcat_read_capture.sv",
    "rtl/au4/vcat_record_build.sv",
    "rtl/au4/vcat_record_rx.sv",
    "rtl/au4/vcat_record_tx.sv",
    "rtl/au4/vcat_reg_slave.sv",
    "rtl/au4/vcat_reset_status.sv",
    "rtl/au4/vcat_write_packer.sv",
    "rtl/top/vcat_crc16.sv",
    "rtl/top/vcat_event_counter.sv",
    "rtl/top/vcat_fifo_credit.sv",
    "rtl/top/vcat_frame_fifo.sv",
    "rtl/top/vcat_gfp_deframer.sv",
    "rtl/top/vcat_gfp_delineator.sv",
    "rtl/top/vcat_gfp_descrambler.sv",
    "rtl/top/vcat_gfp_header_check.sv",
    "rtl/top/vcat_gfp_packer.sv",
    "rtl/top/vcat_gfp_payload.sv",
    "rtl/top/vcat_host_decoder.sv",
    "rtl/top/vcat_line_register.sv",
    "rtl/top/vcat_member_table.sv",
    "rtl/top/vcat_order_builder.sv",
    "rtl/top/vcat_output_arbiter.sv",
    "rtl/top/vcat_output_queue.sv",
    "rtl/top/vcat_read_path.sv",
    "rtl/top/vcat_read_scheduler.sv",
    "rtl/top/vcat_reg_link.sv",
    "rtl/top/vcat_reinterleaver.sv",
    "rtl/top/vcat_reset_register.sv",
    "rtl/top/vcat_return_crossbar.sv",
    "rtl/top/vcat_return_queue.sv",
    "rtl/top/vcat_rx.sv",
    "rtl/top/vcat_top_registers.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 9.71,
      "target_ns": 9.71
    },
    {
      "port": "clk_line",
      "period_ns": 12.86,
      "target_ns": 12.86
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_line_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vcat_rx_tb",
    "files": [
      "tb/vcat_tb_pkg.sv",
      "tb/vcat_tb_monitor.sv",
      "tb/vcat_rx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=vc3 +seed=2",
      "+test=lcas +seed=3",
      "+test=gfp +seed=4",
      "+test=regs +seed=5",
      "+test=delay +seed=6",
      "+test=overflow_realign +seed=7",
      "+test=linecfg +seed=8",
      "+test=reset_core +seed=9",
      "+test=reset_line +seed=10",
      "+test=reset_min +seed=11",
      "+test=jump +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/vcat_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "vcat_au4"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "tools/flow.mk",
    "sdc": [
      "constraints/vcat_rx_func.sdc"
    ]
  },
  "goal": {
    "figure": "load_cycles_per_word",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
