{
  "top": "mullion_dec",
  "files": ["rtl/common/*.v", "rtl/dec/*.v"],
  "inc": [],
  "clocks": [{"port": "clk_core", "period_ns": 12.0, "target_ns": 12.0}],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "bench": {
    "top": "mullion_dec_tb",
    "files": ["tb/mullion_dec_tb.sv", "tb/sky130_sram_2kbyte_1rw1r_32x512_8.v"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": ["+test=workload", "+test=stalls +seed=1", "+test=stalls +seed=2", "+test=stalls +seed=3", "+test=resets +seed=1", "+test=resets +seed=2", "+test=malformed", "+test=dense"]
  },
  "spec": "doc/plan.rst",
  "model": "model/mullion.py",
  "macros": [],
  "platform": "sky130hd",
  "flow": {"config": "Makefile", "sdc": ["constraints/mullion_dec.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": ["ITU-T T.814 | ISO/IEC 15444-15, High-throughput JPEG 2000"]}
}
