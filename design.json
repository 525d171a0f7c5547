{
  "top": "menton_fsc",
  "files": [
    "rtl/fsc_clock_gate.v",
    "rtl/fsc_sram_128x64.v",
    "rtl/fsc_sram_32x46.v",
    "rtl/fsc_tag.v",
    "rtl/fsc_pmt.v",
    "rtl/fsc_update_queue.v",
    "rtl/fsc_alu.v",
    "rtl/fsc_data.v",
    "rtl/fsc_bank.v",
    "rtl/fsc_cmd_port.v",
    "rtl/fsc_xbar.v",
    "rtl/fsc_rsp.v",
    "rtl/fsc_mem_link.v",
    "rtl/fsc_config.v",
    "rtl/menton_fsc.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "menton_fsc_tb",
    "files": [
      "model/fsc_reference.sv",
      "tb/fsc_bench.sv",
      "tb/menton_fsc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/workload_trace.txt"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=hashed +seed=1",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=forward +seed=1",
      "+test=pending +seed=1",
      "+test=config +seed=1",
      "+test=reset +seed=1",
      "+test=review +seed=1",
      "+test=model +seed=1",
      "+test=second_review +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fsc_reference.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bank_mcmd_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
