{
  "top": "grooming_switch",
  "files": [
    "rtl/grooming_pkg.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x32.sv",
    "rtl/ingress.sv",
    "rtl/time_base.sv",
    "rtl/sts_map.sv",
    "rtl/vt_map.sv",
    "rtl/address_generator.sv",
    "rtl/read_scheduler.sv",
    "rtl/ring_bank.sv",
    "rtl/ring_buffer.sv",
    "rtl/byte_crossbar.sv",
    "rtl/reorder_buffer.sv",
    "rtl/apb_interface.sv",
    "rtl/config_bridge.sv",
    "rtl/grooming_switch.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 12.86, "target_ns": 12.86},
    {"port": "apb_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "apb_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "grooming_switch_tb",
    "files": ["tb/grooming_switch_tb.sv"],
    "inc": [],
    "data": ["tests/cases/*.hex"],
    "seconds": 4,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=same_bank",
      "+test=swap,swap_done,swap_done_lock",
      "+test=refused,concatenation",
      "+test=core_reset,core_reset_race,core_reset_answers",
      "+test=apb_reset",
      "+test=markers,silent_port,origin_row",
      "+test=registers,back_to_back",
      "+test=rotation",
      "+test=vt_reset",
      "+test=apb_reset_race"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/grooming_model.py",
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": null, "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_egress_bytes_per_clock", "claimed": 8.0},
  "lineage": {"kind": "own", "documents": []}
}
