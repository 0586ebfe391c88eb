#!/usr/bin/env python3
# Design descriptions from the source tree
import glob
import json
from pathlib import Path

RUNS = ["+test=zstd_traffic", "+test=lz4_traffic", "+test=literals", "+test=sequences",
        "+test=swap2", "+test=swap8", "+test=offsets", "+test=frame_boundary",
        "+test=backpressure", "+test=errors", "+test=config_reset", "+test=workload"]
MACROS = ["fakeregfile_128x64", "fakeram_256x128", "fakeram_256x64", "fakeram7_256x32"]


def ordered(folder):
    # Put packages ahead of the modules that import them
    files = sorted(glob.glob(f"{folder}/*.sv"))
    packages = [name for name in files if name.endswith("_pkg.sv")]
    return packages + [name for name in files if name not in packages]


common = [name for name in ordered("rtl/common") if not name.endswith("sce_sync_reset.sv")]
reset_sync = ["rtl/common/sce_sync_reset.sv"]
slice_files = ordered("rtl/slice")
top_files = ordered("rtl/top")
bench_files = ordered("tb")


def design(top, files, reset_sync, bench_files, instance=None, macros=MACROS):
    bench = {"top": "sce_tb", "files": bench_files, "inc": [], "data": ["tests/cases"], "seconds": 40, "plusargs": RUNS}
    if instance:
        bench["instance"] = instance
    return {
        "top": top,
        "files": files,
        "inc": [],
        "clocks": [{"port": "clk", "period_ns": 1.176, "target_ns": 1.176}],
        "reset": {"port": "rst_n", "active": "low", "sync": reset_sync},
        "bench": bench,
        "spec": "doc/specification.rst",
        "model": "model/engine.py",
        "macros": macros,
        "platform": "asap7",
        "flow": {"config": "flow/flow.mk", "sdc": [f"flow/sdc/{top}.func.sdc"]},
        "goal": {"figure": None, "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    }


# Write both levels
Path("designs/sce_top.json").write_text(json.dumps(design("sce_top", common + reset_sync + slice_files + top_files, False, bench_files, macros=MACROS + ["sce_slice"]), indent=2) + "\n")
Path("designs/sce_slice.json").write_text(json.dumps(design("sce_slice", common + slice_files, True, reset_sync + top_files + bench_files, "dut.u_slice_0"), indent=2) + "\n")
print("designs: wrote sce_top.json and sce_slice.json")
