{
  "top": "kamacite_dnr",
  "files": [
    "build/eco/src/rtl/dnr_sync.sv",
    "build/eco/src/rtl/dnr_clock_gate.sv",
    "build/eco/src/rtl/dnr_group_gate.sv",
    "build/eco/src/rtl/dnr_sram_sp.sv",
    "build/eco/src/rtl/dnr_sram_2p.sv",
    "build/eco/src/rtl/dnr_ling_adder.sv",
    "build/eco/src/rtl/dnr_leading_one.sv",
    "build/eco/src/rtl/dnr_reciprocal.sv",
    "build/eco/src/rtl/dnr_aggregate_bank.sv",
    "build/eco/src/rtl/dnr_divider.sv",
    "build/eco/src/rtl/dnr_beat.sv",
    "build/eco/src/rtl/dnr_ring.sv",
    "build/eco/src/rtl/dnr_input.sv",
    "build/eco/src/rtl/dnr_match.sv",
    "build/eco/src/rtl/dnr_gather.sv",
    "build/eco/src/rtl/dnr_forward.sv",
    "build/eco/src/rtl/dnr_shrink.sv",
    "build/eco/src/rtl/dnr_stack.sv",
    "build/eco/src/rtl/dnr_inverse.sv",
    "build/eco/src/rtl/dnr_aggregate.sv",
    "build/eco/src/rtl/dnr_normalize.sv",
    "build/eco/src/rtl/kamacite_dnr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "build/eco/src/tb/kamacite_dnr_protocol.sv",
      "build/eco/src/tb/kamacite_dnr_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=sustained +case_dir=build/eco/src/tests/cases",
      "+test=dense +case_dir=build/eco/src/tests/cases",
      "+test=overflow +case_dir=build/eco/src/tests/cases",
      "+test=stripes +case_dir=build/eco/src/tests/cases",
      "+test=frame +case_dir=build/eco/src/tests/cases",
      "+test=illegal +case_dir=build/eco/src/tests/cases",
      "+test=backpressure +seed=1 +case_dir=build/eco/src/tests/cases",
      "+test=config +case_dir=build/eco/src/tests/cases",
      "+test=stall +case_dir=build/eco/src/tests/cases",
      "+test=reset_core +verilator+rand+reset+2 +case_dir=build/eco/src/tests/cases",
      "+test=reset_ring +verilator+rand+reset+2 +case_dir=build/eco/src/tests/cases",
      "+test=reset_both +verilator+rand+reset+2 +case_dir=build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/dnr_reference.py",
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
