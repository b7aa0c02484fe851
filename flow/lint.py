#!/usr/bin/env python3
# ============================================================================
# lint.py
# Verilator lint of the whole design, both builds
# ============================================================================

import argparse
import glob
import os
import subprocess
import sys

PACKAGES = ["rtl/pkg/hb_pkg.sv", "rtl/pkg/hb_regs_pkg.sv"]


def sources():
    files = PACKAGES[:]
    for pattern in ("rtl/shell/*.sv", "rtl/front/*.sv", "rtl/follower/*.sv", "rtl/ccm/*.sv",
                    "rtl/l2cap/*.sv", "rtl/trigger/*.sv", "rtl/top/*.sv",
                    "sim/ecp5/*.v"):
        files += sorted(glob.glob(pattern))
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build-dir", default="build/lint")
    args = parser.parse_args()
    os.makedirs(args.build_dir, exist_ok=True)

    failed = False
    for build, value in (("full", 0), ("export", 1)):
        # Verilator's default warnings are fatal; -Wall adds style warnings,
        # which are counted and kept in the log but do not fail the check
        base = ["verilator", "--lint-only", "--top-module", "hb_top", f"-GBUILD={value}",
                "-Wno-MULTITOP", "--timing", "--timescale", "1ps/1ps", "-Irtl/front", "-Irtl/shell"] + sources()
        strict = subprocess.run(base, capture_output=True, text=True)
        style = subprocess.run(base + ["-Wall", "-Wno-fatal"], capture_output=True, text=True)
        log = os.path.join(args.build_dir, f"lint_{build}.log")
        with open(log, "w") as handle:
            handle.write(strict.stdout + strict.stderr + "\n==== -Wall\n" + style.stderr)
        warnings = sum(1 for line in style.stderr.splitlines() if line.startswith("%Warning"))
        if strict.returncode != 0:
            failed = True
            print(f"lint {build}: FAILED")
            print("\n".join(strict.stderr.splitlines()[:40]))
        else:
            print(f"lint {build}: clean, {warnings} -Wall style warnings in {log}")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
