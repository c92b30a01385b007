{
  "top": "frome_sf",
  "files": [
    "build/metal/rtl/sf_pkg.sv",
    "build/metal/rtl/frome_sf.sv",
    "build/metal/rtl/sf_bank.sv",
    "build/metal/rtl/sf_clock_gate.sv",
    "build/metal/rtl/sf_conflict.sv",
    "build/metal/rtl/sf_csr.sv",
    "build/metal/rtl/sf_frontend.sv",
    "build/metal/rtl/sf_response.sv",
    "build/metal/rtl/sf_ring_station.sv",
    "build/metal/rtl/sf_scrubber.sv",
    "build/metal/rtl/sf_signature.sv",
    "build/metal/rtl/sf_sram.sv",
    "build/metal/rtl/sf_sync.sv"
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
      "build/metal/tb/sf_ref_model.sv",
      "build/metal/tb/frome_sf_tb.sv"
    ],
    "inc": [
      "build/metal/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1 +stepping=metal",
      "+test=latency +seed=1 +stepping=metal",
      "+test=conflicts +seed=1 +stepping=metal",
      "+test=conflicts +seed=2 +stepping=metal",
      "+test=victims +seed=1 +stepping=metal",
      "+test=race +seed=1 +stepping=metal",
      "+test=scrub +seed=1 +stepping=metal",
      "+test=reset +seed=1 +verilator+rand+reset+2 +verilator+seed+7 +stepping=metal",
      "+test=ring +seed=1 +stepping=metal",
      "+test=backpressure +seed=3 +stepping=metal",
      "+test=signature +seed=1 +stepping=metal",
      "+test=sig_off +seed=1 +stepping=metal"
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
