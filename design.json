{
  "top": "mullion_t1",
  "files": [
    "rtl/common/*.v",
    "rtl/dec/*.v",
    "rtl/top/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.0,
      "target_ns": 12.0
    },
    {
      "port": "clk_reg",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mullion_t1_tb",
    "files": [
      "tb/mullion_t1_tb.sv",
      "tb/sky130_sram_2kbyte_1rw1r_32x512_8.v"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=resets_core +seed=1",
      "+test=resets_core +seed=2",
      "+test=resets_reg +seed=1",
      "+test=bist",
      "+test=bist_resets +sram_fault_instance=u_segmem3 +sram_fault_address=423 +sram_fault_bit=21 +sram_fault_value=1",
      "+test=malformed",
      "+test=dense",
      "+test=registers",
      "+test=test_mode"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mullion.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "mullion_dec"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mullion_t1.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "ITU-T T.814 | ISO/IEC 15444-15, High-throughput JPEG 2000"
    ]
  }
}
