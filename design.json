{
  "top": "secoc_cmac",
  "files": [
    "rtl/aes_sbox.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_1p_512x32.sv",
    "rtl/sram_1p_64x64.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/cmac_engine.sv",
    "rtl/control.sv",
    "rtl/pass_through.sv",
    "rtl/pdu_table.sv",
    "rtl/ingress.sv",
    "rtl/ctx_lookup.sv",
    "rtl/block_asm.sv",
    "rtl/tag_unit.sv",
    "rtl/egress.sv",
    "rtl/cmd_exec.sv",
    "rtl/secoc_cmac.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8,
      "target_ns": 8
    },
    {
      "port": "aclk",
      "period_ns": 16,
      "target_ns": 16
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "secoc_cmac_tb",
    "files": [
      "tb/secoc_ref_pkg.sv",
      "tb/secoc_cmac_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/pdu_vectors.txt"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random_traffic +seed=2",
      "+test=multi_block +seed=3",
      "+test=same_context +seed=4",
      "+test=verify_failures +seed=5",
      "+test=errors +seed=6",
      "+test=backpressure +seed=7",
      "+test=resets +seed=8",
      "+test=random_start +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=registers +seed=10",
      "+test=pass_through +seed=11",
      "+test=rates +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/secoc_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/secoc_cmac_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_block",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
