{
  "top": "sce_top",
  "files": [
    "rtl/common/sce_pkg.sv",
    "rtl/common/sce_clock_gate.sv",
    "rtl/common/sce_sram_1p_256x128.sv",
    "rtl/common/sce_sram_1p_256x32.sv",
    "rtl/common/sce_sram_1p_256x64.sv",
    "rtl/common/sce_sram_2p_128x64.sv",
    "rtl/common/sce_sync_reset.sv",
    "rtl/slice/sce_slice_pkg.sv",
    "rtl/slice/sce_bit_reader.sv",
    "rtl/slice/sce_copy_literal_fifo.sv",
    "rtl/slice/sce_copy_output.sv",
    "rtl/slice/sce_copy_rotator.sv",
    "rtl/slice/sce_copy_swap.sv",
    "rtl/slice/sce_huffman_decoder.sv",
    "rtl/slice/sce_match_copier.sv",
    "rtl/slice/sce_row_scoreboard.sv",
    "rtl/slice/sce_sequence_decoder.sv",
    "rtl/slice/sce_slice.sv",
    "rtl/slice/sce_slice_ctrl.sv",
    "rtl/slice/sce_table_rebuild.sv",
    "rtl/slice/sce_table_rebuild_counts.sv",
    "rtl/slice/sce_table_rebuild_fse.sv",
    "rtl/slice/sce_table_rebuild_huffman.sv",
    "rtl/slice/sce_window.sv",
    "rtl/slice/sce_window_ring.sv",
    "rtl/top/sce_top_pkg.sv",
    "rtl/top/sce_broadcast_stage.sv",
    "rtl/top/sce_column_stage.sv",
    "rtl/top/sce_credit_arbiter.sv",
    "rtl/top/sce_dispatcher.sv",
    "rtl/top/sce_merge_stage.sv",
    "rtl/top/sce_output_collector.sv",
    "rtl/top/sce_receive_fifo.sv",
    "rtl/top/sce_registers.sv",
    "rtl/top/sce_reset_sync.sv",
    "rtl/top/sce_spill_fill.sv",
    "rtl/top/sce_stream_directory.sv",
    "rtl/top/sce_stream_parser.sv",
    "rtl/top/sce_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "sce_tb",
    "files": [
      "tb/sce_tb_pkg.sv",
      "tb/sce_tb.sv",
      "tb/sce_tb_host.sv",
      "tb/sce_tb_input.sv",
      "tb/sce_tb_output.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=zstd_traffic",
      "+test=lz4_traffic",
      "+test=literals",
      "+test=sequences",
      "+test=swap2",
      "+test=swap8",
      "+test=offsets",
      "+test=frame_boundary",
      "+test=backpressure",
      "+test=errors",
      "+test=config_reset",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/engine.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32",
    "sce_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "flow/sdc/sce_top.func.sdc"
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
