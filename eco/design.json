{
  "top": "frome_sf",
  "files": [
    "build/eco/rtl/sf_pkg.sv",
    "build/eco/rtl/frome_sf.sv",
    "build/eco/rtl/sf_bank.sv",
    "build/eco/rtl/sf_clock_gate.sv",
    "build/eco/rtl/sf_conflict.sv",
    "build/eco/rtl/sf_csr.sv",
    "build/eco/rtl/sf_frontend.sv",
    "build/eco/rtl/sf_response.sv",
    "build/eco/rtl/sf_ring_station.sv",
    "build/eco/rtl/sf_scrubber.sv",
    "build/eco/rtl/sf_signature.sv",
    "build/eco/rtl/sf_sram.sv",
    "build/eco/rtl/sf_sync.sv"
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
    "top": "frome_sf_tb",
    "files": [
      "build/eco/tb/sf_ref_model.sv",
      "build/eco/tb/frome_sf_tb.sv"
    ],
    "inc": [
      "build/eco/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1 +revision=eco",
      "+test=latency +seed=1 +revision=eco",
      "+test=conflicts +seed=1 +revision=eco",
      "+test=conflicts +seed=2 +revision=eco",
      "+test=victims +seed=1 +revision=eco",
      "+test=race +seed=1 +revision=eco",
      "+test=scrub +seed=1 +revision=eco",
      "+test=reset +seed=1 +verilator+rand+reset+2 +verilator+seed+7 +revision=eco",
      "+test=ring +seed=1 +revision=eco",
      "+test=backpressure +seed=3 +revision=eco",
      "+test=signature +seed=1 +revision=eco",
      "+test=commit_order +seed=1 +revision=eco"
    ]
  },
  "spec": "doc/plan.rst",
  "model": null,
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func_800.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
