{
  "top": "frome_sf",
  "files": [
    "rtl/sf_pkg.sv",
    "rtl/frome_sf.sv",
    "rtl/sf_bank.sv",
    "rtl/sf_clock_gate.sv",
    "rtl/sf_conflict.sv",
    "rtl/sf_csr.sv",
    "rtl/sf_frontend.sv",
    "rtl/sf_response.sv",
    "rtl/sf_ring_station.sv",
    "rtl/sf_scrubber.sv",
    "rtl/sf_signature.sv",
    "rtl/sf_sram.sv",
    "rtl/sf_sync.sv"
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
      "tb/sf_ref_model.sv",
      "tb/frome_sf_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=1",
      "+test=conflicts +seed=1",
      "+test=conflicts +seed=2",
      "+test=victims +seed=1",
      "+test=race +seed=1",
      "+test=scrub +seed=1",
      "+test=reset +seed=1 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=ring +seed=1",
      "+test=backpressure +seed=3",
      "+test=signature +seed=1"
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
