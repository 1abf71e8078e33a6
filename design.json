{
  "top": "gauge_drt",
  "files": [
    "rtl/drt_sram_tag.v",
    "rtl/drt_sram_vec.v",
    "rtl/drt_clkgate.v",
    "rtl/drt_sync.v",
    "rtl/drt_reset_sync.v",
    "rtl/drt_ingress.v",
    "rtl/drt_leg_registers.v",
    "rtl/drt_way.v",
    "rtl/drt_merge.v",
    "rtl/drt_plru.v",
    "rtl/drt_victim.v",
    "rtl/drt_ctrl.v",
    "rtl/drt_cleanq_entry.v",
    "rtl/drt_cleanq.v",
    "rtl/drt_probe.v",
    "rtl/drt_regs_counter.v",
    "rtl/drt_regs.v",
    "rtl/drt_apb.v",
    "rtl/gauge_drt.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gauge_drt_tb",
    "files": [
      "tb/gauge_drt_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=throughput",
      "+test=overflow",
      "+test=hazards",
      "+test=queue",
      "+test=registers",
      "+test=dr5",
      "+test=dr6",
      "+test=dr7",
      "+test=resets",
      "+test=core_reset_loss",
      "+test=apb_reset_sweep"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/drt_model.py",
  "macros": [
    "fakeram7_256x34",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/gauge_drt.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_newbit_write_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
