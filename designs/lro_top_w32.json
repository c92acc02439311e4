{
  "top": "lro_top",
  "files": [
    "build/w32/src/rtl/common/lro_pkg.sv",
    "build/w32/src/rtl/common/lro_clock_gate.sv",
    "build/w32/src/rtl/common/lro_counter_snapshot.sv",
    "build/w32/src/rtl/common/lro_reset_sync.sv",
    "build/w32/src/rtl/common/lro_ring_node.sv",
    "build/w32/src/rtl/common/lro_sync.sv",
    "build/w32/src/rtl/mem/lro_ram_256x64.sv",
    "build/w32/src/rtl/mem/lro_ram_64x256.sv",
    "build/w32/src/rtl/mem/lro_regfile_32x46.sv",
    "build/w32/src/rtl/slice/lro_builder.sv",
    "build/w32/src/rtl/slice/lro_seg_fifo.sv",
    "build/w32/src/rtl/slice/lro_slice.sv",
    "build/w32/src/rtl/slice/lro_slice_output.sv",
    "build/w32/src/rtl/slice/lro_slice_regs.sv",
    "build/w32/src/rtl/slice/lro_slot_store.sv",
    "build/w32/src/rtl/slice/lro_window_tracker.sv",
    "build/w32/src/rtl/slice/lro_wt_age_scanner.sv",
    "build/w32/src/rtl/slice/lro_wt_binder.sv",
    "build/w32/src/rtl/slice/lro_wt_flow_cache.sv",
    "build/w32/src/rtl/slice/lro_wt_free_list.sv",
    "build/w32/src/rtl/slice/lro_wt_merge.sv",
    "build/w32/src/rtl/slice/lro_wt_slot_divider.sv",
    "build/w32/src/rtl/slice/lro_wt_view_patch.sv",
    "build/w32/src/rtl/top/lro_dma_output.sv",
    "build/w32/src/rtl/top/lro_merge_stage.sv",
    "build/w32/src/rtl/top/lro_segment_spine.sv",
    "build/w32/src/rtl/top/lro_top.sv",
    "build/w32/src/rtl/top/lro_top_input.sv",
    "build/w32/src/rtl/top/lro_top_regs.sv",
    "build/w32/src/rtl/top/lro_top_reset.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lro_tb",
    "files": [
      "build/w32/src/tb/lro_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/w32"
    ],
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=stream +then=handover",
      "+test=flows",
      "+test=order",
      "+test=output",
      "+test=timeout",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring",
      "+test=mixed",
      "+test=empty_flush",
      "+test=windows"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/w32/src/model/lro_ref.py",
  "macros": [
    {
      "name": "lro_slice_w32"
    },
    {
      "name": "fakeram7_64x256",
      "model": [
        "build/w32/src/rtl/macro_models/fakeram7_64x256.sv"
      ]
    },
    {
      "name": "fakeram_256x64",
      "model": [
        "build/w32/src/rtl/macro_models/fakeram_256x64.sv"
      ]
    },
    {
      "name": "fakeregfile_32x46",
      "model": [
        "build/w32/src/rtl/macro_models/fakeregfile_32x46.sv"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lro_top_w32/setup.tcl",
    "sdc": [
      "constraints/lro_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_accept_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
