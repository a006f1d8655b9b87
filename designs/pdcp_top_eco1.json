{
  "top": "pdcp_top",
  "files": [
    "build/eco1/src/rtl/pdcp_slice_first16.sv",
    "build/eco1/src/rtl/pdcp_slice_picker.sv",
    "build/eco1/src/rtl/pdcp_slice_pool.sv",
    "build/eco1/src/rtl/pdcp_slice_entries.sv",
    "build/eco1/src/rtl/pdcp_slice_wheel.sv",
    "build/eco1/src/rtl/pdcp_slice_ingress.sv",
    "build/eco1/src/rtl/pdcp_slice_reader.sv",
    "build/eco1/src/rtl/pdcp_slice_freewalk.sv",
    "build/eco1/src/rtl/pdcp_sram_256x128.sv",
    "build/eco1/src/rtl/pdcp_sram_256x64.sv",
    "build/eco1/src/rtl/pdcp_sram_256x32.sv",
    "build/eco1/src/rtl/pdcp_sram_64x256.sv",
    "build/eco1/src/rtl/pdcp_slice.sv",
    "build/eco1/src/rtl/pdcp_reset_sync.sv",
    "build/eco1/src/rtl/pdcp_reset_pipe.sv",
    "build/eco1/src/rtl/pdcp_clock_gate.sv",
    "build/eco1/src/rtl/pdcp_hub_frame.sv",
    "build/eco1/src/rtl/pdcp_hub_regs.sv",
    "build/eco1/src/rtl/pdcp_axil_slave.sv",
    "build/eco1/src/rtl/pdcp_hub_free.sv",
    "build/eco1/src/rtl/pdcp_hub_leg.sv",
    "build/eco1/src/rtl/pdcp_hub_ingress.sv",
    "build/eco1/src/rtl/pdcp_bus_merge.sv",
    "build/eco1/src/rtl/pdcp_bus_station.sv",
    "build/eco1/src/rtl/pdcp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.9524,
      "target_ns": 0.9524
    },
    {
      "port": "clk_axil",
      "period_ns": 1.9048,
      "target_ns": 1.9048
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axil_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pdcp_tb",
    "files": [
      "build/eco1/src/tb/pdcp_ref_model.sv",
      "build/eco1/src/tb/pdcp_agents.sv",
      "build/eco1/src/tb/pdcp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": null,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=events",
      "+test=timers",
      "+test=storm",
      "+test=limits",
      "+test=resets",
      "+test=axil",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=fill"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco1/src/tb/pdcp_ref_model.sv",
  "macros": [
    "pdcp_slice",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/pdcp_top.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
