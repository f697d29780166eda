{
  "top": "lpm_partition",
  "files": [
    "rtl/lpm_pkg.sv",
    "rtl/lpm_secded_dec.sv",
    "rtl/lpm_clock_gate.sv",
    "rtl/lpm_sram_256x64.sv",
    "rtl/lpm_stage.sv",
    "rtl/lpm_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "axim_lpm_tb",
    "files": [
      "rtl/lpm_secded_enc.sv",
      "rtl/lpm_sram_256x32.sv",
      "rtl/lpm_ingress.sv",
      "rtl/lpm_formatter.sv",
      "rtl/lpm_mnt_master.sv",
      "rtl/lpm_free_map.sv",
      "rtl/lpm_cmd_engine.sv",
      "rtl/lpm_axil_regs.sv",
      "rtl/axim_lpm.sv",
      "tb/axim_lpm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +set=workload +verilator+error+limit+100",
      "+test=core_reset +set=basic +verilator+error+limit+100",
      "+test=reg_reset +set=basic +verilator+error+limit+100",
      "+test=slots +set=basic +verilator+error+limit+100",
      "+test=commands +set=basic +verilator+error+limit+100",
      "+test=errors +set=basic +verilator+error+limit+100",
      "+test=walks +set=basic +verilator+error+limit+100",
      "+test=banks +set=basic +verilator+error+limit+100",
      "+test=ecc +set=basic +verilator+error+limit+100",
      "+test=error_source +set=basic +verilator+error+limit+100"
    ],
    "instance": "dut.u_lane0_west"
  },
  "spec": "doc/plan.rst",
  "model": "model/lpm_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lpm_partition/config.mk",
    "sdc": [
      "constraints/lpm_partition/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
