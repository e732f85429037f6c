{
  "top": "kamacite_dnr",
  "files": [
    "rtl/dnr_sync.sv",
    "rtl/dnr_clock_gate.sv",
    "rtl/dnr_group_gate.sv",
    "rtl/dnr_sram_sp.sv",
    "rtl/dnr_sram_2p.sv",
    "rtl/dnr_ling_adder.sv",
    "rtl/dnr_leading_one.sv",
    "rtl/dnr_reciprocal.sv",
    "rtl/dnr_aggregate_bank.sv",
    "rtl/dnr_divider.sv",
    "rtl/dnr_beat.sv",
    "rtl/dnr_ring.sv",
    "rtl/dnr_input.sv",
    "rtl/dnr_match.sv",
    "rtl/dnr_gather.sv",
    "rtl/dnr_forward.sv",
    "rtl/dnr_shrink.sv",
    "rtl/dnr_stack.sv",
    "rtl/dnr_inverse.sv",
    "rtl/dnr_aggregate.sv",
    "rtl/dnr_normalize.sv",
    "rtl/kamacite_dnr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "cfg_clk",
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
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kamacite_dnr_tb",
    "files": [
      "tb/kamacite_dnr_protocol.sv",
      "tb/kamacite_dnr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=sustained",
      "+test=dense",
      "+test=overflow",
      "+test=stripes",
      "+test=frame",
      "+test=illegal",
      "+test=backpressure +seed=1",
      "+test=config",
      "+test=stall",
      "+test=reset_core +verilator+rand+reset+2",
      "+test=reset_ring +verilator+rand+reset+2",
      "+test=reset_both +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dnr_reference.py",
  "macros": [
    {
      "name": "fakeram7_128x64",
      "model": [
        "macros/fakeram7_128x64.v"
      ]
    },
    {
      "name": "fakeram7_64x256",
      "model": [
        "macros/fakeram7_64x256.v"
      ]
    },
    {
      "name": "fakeregfile_128x64",
      "model": [
        "macros/fakeregfile_128x64.v"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/kamacite_dnr_func.sdc"
    ]
  },
  "goal": {
    "figure": "cycles_per_block",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
