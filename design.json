{
  "top": "fitzroy",
  "files": [
    "rtl/builder_dht.sv",
    "rtl/builder_lengths.sv",
    "rtl/builder_limit.sv",
    "rtl/builder_merge.sv",
    "rtl/builder_sort.sv",
    "rtl/builder_walk.sv",
    "rtl/clock_gate.sv",
    "rtl/coef_hub.sv",
    "rtl/fitzroy.sv",
    "rtl/hub_bitmap.sv",
    "rtl/hub_close_queue.sv",
    "rtl/hub_crossbar.sv",
    "rtl/hub_dealer.sv",
    "rtl/hub_divider.sv",
    "rtl/hub_out_fifo.sv",
    "rtl/hub_position.sv",
    "rtl/hub_reader.sv",
    "rtl/lane.sv",
    "rtl/lane_blockbuf.sv",
    "rtl/lane_decode.sv",
    "rtl/lane_decoder.sv",
    "rtl/lane_encode.sv",
    "rtl/lane_encoder.sv",
    "rtl/lane_frontend.sv",
    "rtl/lane_infifo.sv",
    "rtl/lane_outfifo.sv",
    "rtl/lane_packer.sv",
    "rtl/lane_reader2.sv",
    "rtl/lane_requant.sv",
    "rtl/lane_symbolizer.sv",
    "rtl/lane_symbolizer2.sv",
    "rtl/lane_walker.sv",
    "rtl/lane_writer.sv",
    "rtl/lane_zigzag.sv",
    "rtl/mem_128x64.sv",
    "rtl/mem_256x128.sv",
    "rtl/mem_256x64.sv",
    "rtl/mem_64x28.sv",
    "rtl/mem_fifo_64x64.sv",
    "rtl/reset_sync.sv",
    "rtl/table_builder.sv",
    "rtl/top_assembler.sv",
    "rtl/top_control.sv",
    "rtl/top_lane_pipe.sv",
    "rtl/top_pair_stage.sv",
    "rtl/top_parser.sv",
    "rtl/top_regs.sv",
    "rtl/top_reset.sv",
    "rtl/top_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_cfg",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fitzroy_tb",
    "files": [
      "tb/fitzroy_tb_stream_check.sv",
      "tb/fitzroy_tb_axil_check.sv",
      "tb/fitzroy_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=transforms",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=errors",
      "+test=no_restart",
      "+test=intervals",
      "+test=tables",
      "+test=pass2",
      "+test=saturate",
      "+test=density"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/fitzroy_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_128x64",
    "fakeram7_64x28",
    "fakeram_256x64",
    "fakeram_256x128",
    "lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fitzroy_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass1_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}