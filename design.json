{
  "top": "pdcp_top",
  "files": [
    "rtl/pdcp_slice_first16.sv",
    "rtl/pdcp_slice_picker.sv",
    "rtl/pdcp_slice_pool.sv",
    "rtl/pdcp_slice_entries.sv",
    "rtl/pdcp_slice_wheel.sv",
    "rtl/pdcp_slice_ingress.sv",
    "rtl/pdcp_slice_reader.sv",
    "rtl/pdcp_slice_freewalk.sv",
    "rtl/pdcp_sram_256x128.sv",
    "rtl/pdcp_sram_256x64.sv",
    "rtl/pdcp_sram_256x32.sv",
    "rtl/pdcp_sram_64x256.sv",
    "rtl/pdcp_slice.sv",
    "rtl/pdcp_reset_sync.sv",
    "rtl/pdcp_reset_pipe.sv",
    "rtl/pdcp_clock_gate.sv",
    "rtl/pdcp_hub_frame.sv",
    "rtl/pdcp_hub_regs.sv",
    "rtl/pdcp_axil_slave.sv",
    "rtl/pdcp_hub_free.sv",
    "rtl/pdcp_hub_leg.sv",
    "rtl/pdcp_hub_ingress.sv",
    "rtl/pdcp_bus_merge.sv",
    "rtl/pdcp_bus_station.sv",
    "rtl/pdcp_top.sv"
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
      "tb/pdcp_ref_model.sv",
      "tb/pdcp_agents.sv",
      "tb/pdcp_tb.sv",
      "tb/pdcp_axil_skew_probe.sv"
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
  "model": "tb/pdcp_ref_model.sv",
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
