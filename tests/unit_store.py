#!/usr/bin/env python3
"""Build and run the unit testbenches of the sample input, the coefficient store and the lanes' input queue."""

import argparse
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

SRAM_MODELS = [
    "ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]

BENCHES = {
    "smp": {
        "top": "tb_hte_smp",
        "files": ["rtl/hte_pkg.sv", "rtl/hte_smp.sv", "tb/unit/smp/tb_hte_smp.sv"],
        "runs": [["+seed={seed}"]],
    },
    "store": {
        "top": "tb_hte_store",
        "files": [
            "rtl/hte_pkg.sv",
            "rtl/hte_sram_512x64.sv",
            "rtl/hte_clock_gate.sv",
            "tb/cells/sg13g2_slgcp_1.sv",
            "rtl/hte_store_queue.sv",
            "rtl/hte_store_histogram.sv",
            "rtl/hte_store_reader.sv",
            "rtl/hte_store.sv",
            "rtl/hte_lane_queue.sv",
            "tb/unit/store/tb_hte_store.sv",
        ],
        "models": True,
        "runs": [
            ["+seed={seed}"],
            ["+seed={seed}", "+lanes_slow=1"],
            ["+seed={seed}", "+deep_late=1"],
            ["+seed={seed}", "+skewed=1", "+deep_late=1"],
            ["+seed={seed}", "+tile_bands=3"],
            ["+seed={seed}", "+lane_hold=1"],
            ["+seed={seed}", "+deep_aligned=1"],
            ["+seed={seed}", "+full_bin=12"],
            ["+seed={seed}", "+full_bin=7", "+deep_late=1"],
            ["+seed={seed}", "+deep_pressure=1"],
            ["+seed={seed}", "+deep_pressure=1", "+skewed=1"],
        ],
    },
}


def source(path, rtl):
    if rtl is not None and path.startswith("rtl/"):
        return str(rtl / Path(path).name)
    return str(ROOT / path)


def build(name, bench, build_root, rtl=None):
    folder = build_root / name
    folder.mkdir(parents=True, exist_ok=True)
    files = [source(f, rtl) for f in bench["files"]]
    if bench.get("models"):
        pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
        files = [str(pdk / m) for m in SRAM_MODELS] + files
    command = [
        "verilator", "--binary", "--timing", "-j", "2",
        "--top-module", bench["top"],
        "-DFUNCTIONAL", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "-Mdir", str(folder / "obj"),
    ] + files
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        return None
    return folder / "obj" / ("V" + bench["top"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("benches", nargs="*", default=list(BENCHES))
    parser.add_argument("--seeds", type=int, default=3)
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "store",
                        help="folder for the simulator's build")
    parser.add_argument("--rtl", type=Path, help="take the RTL from this folder instead of rtl/")
    arguments = parser.parse_args()

    passed = 0
    failed = 0
    for name in arguments.benches:
        bench = BENCHES[name]
        binary = build(name, bench, arguments.build.resolve(),
                       arguments.rtl.resolve() if arguments.rtl else None)
        if binary is None:
            print(f"FAIL {name}: build")
            failed += 1
            continue
        for seed in range(1, arguments.seeds + 1):
            for run in bench["runs"]:
                plusargs = [word.format(seed=seed) for word in run]
                result = subprocess.run([str(binary)] + plusargs, capture_output=True, text=True)
                lines = result.stdout.splitlines()
                ok = result.returncode == 0 and any(line.startswith("PASS") for line in lines)
                label = f"{name} {' '.join(plusargs)}"
                if ok:
                    passed += 1
                    print(f"PASS {label}")
                else:
                    failed += 1
                    print(f"FAIL {label}")
                    print("\n".join(lines[-15:]))
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
