{
  "top": "eqs_top",
  "files": [
    "rtl/eqs_clock_gate.sv",
    "rtl/eqs_sync.sv",
    "rtl/eqs_reset_sync.sv",
    "rtl/eqs_sram_256x128.sv",
    "rtl/eqs_sram_256x32.sv",
    "rtl/eqs_cfg_reg.sv",
    "rtl/eqs_thru_stage.sv",
    "rtl/eqs_mapper.sv",
    "rtl/eqs_writer.sv",
    "rtl/eqs_buffer.sv",
    "rtl/eqs_reader.sv",
    "rtl/eqs_qmgr.sv",
    "rtl/eqs_shaper.sv",
    "rtl/eqs_sched.sv",
    "rtl/eqs_apb.sv",
    "rtl/eqs_regs.sv",
    "rtl/eqs_top.sv"
  ],
  "inc": [],
  "defines": {
    "EQS_NUM_QUEUES": 32
  },
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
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
    "top": "eqs_tb",
    "files": [
      "model/eqs_ref.sv",
      "tb/eqs_tb.sv"
    ],
    "inc": [],
    "defines": {
      "EQS_TB_QUEUES": 32
    },
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=scheduling",
      "+test=dr1",
      "+test=shaper",
      "+test=credit",
      "+test=buffer",
      "+test=registers",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=both_resets",
      "+test=tokens",
      "+test=levels"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/eqs_ref.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pnr.mk",
    "sdc": [
      "constraints/eqs_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
