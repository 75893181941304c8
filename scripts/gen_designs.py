#!/usr/bin/env python3
# writes rtl/files.f and designs/*.json from the files in rtl/ and tb/
import json
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
rtl = ROOT / "rtl"

COMMON = ["dcc_skid.sv", "dcc_secded_enc.sv", "dcc_secded_dec.sv", "dcc_cfg_node.sv", "dcc_clock_gate.sv",
          "dcc_sram_256x128.sv", "dcc_sram_64x256.sv", "dcc_sram_256x64.sv"]
SLICE_COMMON = ["dcc_skid.sv", "dcc_secded_enc.sv", "dcc_secded_dec.sv", "dcc_cfg_node.sv", "dcc_clock_gate.sv",
                "dcc_sram_256x128.sv", "dcc_sram_64x256.sv"]
WB_COMMON = ["dcc_skid.sv", "dcc_cfg_node.sv", "dcc_clock_gate.sv", "dcc_sram_256x64.sv", "dcc_sram_64x256.sv"]
PLUSARGS = ["+test=workload", "+test=random +seed=1", "+test=random +seed=2",
            "+test=order,mshr_all,mshr_merged,mshr_clean,busy_cleaner",
            "+test=stride,read_hits,read_hits_random,write_hits,read_hits_misses,read_hits_slow_cache", "+test=reset",
            "+test=hazard", "+test=ecc,lost_set", "+test=errors,failed_fill,failed_write_fill,failed_fill_victim",
            "+test=latency,read_hit_tree,write_hit_tree,answer_starve",
            "+test=config,partial_writes,write_errors,region_order"]
# The sign-off takes at most 12 runs, so the ring order run also holds the
# slice's mutant cases. reset_tag_reads comes first, right after power-up.
TOP_PLUSARGS = PLUSARGS + ["+test=reset_tag_reads,failed_fill_sweep,ring_order,partial_read_wait,four_cleans"]
MACROS = ["dcc_slice", "dcc_writeback", "fakeram_256x128", "fakeram7_64x256", "fakeram_256x64"]


def units(prefix):
    found = sorted(p.name for p in rtl.glob(f"{prefix}_*.sv"))
    # packages of a unit group first
    return sorted(found, key=lambda n: (not n.endswith("_pkg.sv"), n))


def r(names):
    return [f"rtl/{n}" for n in names]


slice_units, wb_units, top_units = units("dcc_slice"), units("dcc_wb"), units("dcc_top")
# bench: the tb/*.sv files present, packages first, the bench top last (it is listed even before it exists)
tb_found = [p.name for p in (ROOT / "tb").glob("*.sv") if p.name != "kelson_dcc_tb.sv"]
TB = [f"tb/{n}" for n in sorted(tb_found, key=lambda n: (not n.endswith("_pkg.sv"), n))] + ["tb/kelson_dcc_tb.sv"]
all_rtl = r(["dcc_pkg.sv"] + COMMON + slice_units + wb_units + top_units + ["dcc_slice.sv", "dcc_writeback.sv", "kelson_dcc.sv"])
(rtl / "files.f").write_text("\n".join(all_rtl) + "\n")


def design(name, files, bench_files, instance, macros, goal, plusargs=PLUSARGS, bench_top="kelson_dcc_tb"):
    bench = {"top": bench_top, "files": bench_files, "inc": [], "data": [], "plusargs": plusargs}
    if instance:
        bench["instance"] = instance
    d = {
        "top": name,
        "files": files,
        "inc": [],
        "clocks": [{"port": "clk", "period_ns": 0.833, "target_ns": 0.833}],
        "reset": {"port": "rst_n", "active": "low", "sync": True},
        "bench": bench,
        "spec": "doc/interface.rst",
        "model": None,
        "macros": macros,
        "platform": "asap7",
        "flow": {"config": f"flow/{name}/config.mk",
                 "sdc": [f"constraints/{name}.func.sdc", f"constraints/{name}.shift.sdc"]},
        "goal": goal,
        "lineage": {"kind": "own", "documents": []},
    }
    (ROOT / "designs" / f"{name}.json").write_text(json.dumps(d, indent=2) + "\n")


slice_files = r(["dcc_pkg.sv"] + SLICE_COMMON + slice_units + ["dcc_slice.sv"])
wb_files = r(["dcc_pkg.sv"] + WB_COMMON + wb_units + ["dcc_writeback.sv"])
design("kelson_dcc", all_rtl, TB, None, MACROS, {"figure": "bench_hit_lines_per_1000_cycles", "claimed": None},
       TOP_PLUSARGS)
design("dcc_slice", slice_files, [f for f in all_rtl if f not in slice_files] + TB, "dut.u_slice0",
       ["fakeram_256x128", "fakeram7_64x256"], None, TOP_PLUSARGS)
# the writeback partition has a bench of its own at its ports, in tb/writeback/
WB_TB = [f"tb/writeback/{n}" for n in ["dcc_wb_tb_pkg.sv", "dcc_wb_tb_slice.sv", "dcc_wb_tb_far_memory.sv",
                                        "dcc_writeback_tb.sv"]]
WB_PLUSARGS = ["+test=workload", "+test=random +seed=1", "+test=random +seed=2", "+test=errors", "+test=partial",
               "+test=partial +seed=2", "+test=reset", "+test=ring_order", "+test=cleaning",
               "+test=tracker_set", "+test=parked_read"]
design("dcc_writeback", wb_files, WB_TB, None, ["fakeram_256x64", "fakeram7_64x256"], None, WB_PLUSARGS,
       "dcc_writeback_tb")
print("\n".join(all_rtl))
