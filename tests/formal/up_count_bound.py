#!/usr/bin/env python3
# Upward count bound proof

import argparse
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]


def fail(message):
    print(f"up_count bound: {message}")
    print("UP_COUNT BOUND FAIL")
    sys.exit(1)


def substitute(text, old, new, name):
    if text.count(old) != 1:
        fail(f"{name} no longer holds the text that the proof rewrites: {old.splitlines()[0].strip()}")
    return text.replace(old, new)


def link_array(bad):
    name = "rtl/link_array.sv"
    text = (ROOT / name).read_text()

    # Replace both clock gates by enables. A latch gate passes exactly the clk edges whose
    # enable was high before them, with scan_en as its test enable.
    start = text.index("  // gate the link and count clocks")
    end = text.index("  // test the tree outputs for mutual links")
    text = text[:start] + text[end:]
    text = substitute(text, "always_ff @(posedge link_clk) begin\n",
                      "always_ff @(posedge clk) if (link_write | scan_en) begin\n", name)
    text = substitute(text, "always_ff @(posedge count_clk) begin\n",
                      "always_ff @(posedge clk) if (count_clear | sweep_enable | scan_en) begin\n", name)

    # show the count of row 5, slot 2 and the growth flags of row 6
    text = substitute(text, "  output logic [INDEX_COUNT-1:0]              longer\n);",
                      "  output logic [INDEX_COUNT-1:0]              longer,\n"
                      "  output logic [CHAIN_WIDTH-1:0]              watch_count,\n"
                      "  output logic [SLOTS-1:0]                    watch_growing\n);", name)
    text = substitute(text, "  // flag a sweep that raised a count\n",
                      "  assign watch_count = up_count[5][2];\n"
                      "  assign watch_growing = up_growing[6];\n\n"
                      "  // flag a sweep that raised a count\n", name)

    # The bad copy keeps each growth flag until the next clear, so counts can pass 3.
    if bad:
        text = substitute(text, "      up_growing <= up_rise;\n",
                          "      up_growing <= up_growing | up_rise;\n", name)
    return text


def window_ctrl():
    name = "rtl/window_ctrl.sv"
    text = (ROOT / name).read_text()
    text = substitute(text, "  output logic [COUNTER_WIDTH-1:0]  sweep_limited_count\n);",
                      "  output logic [COUNTER_WIDTH-1:0]  sweep_limited_count,\n"
                      "  output logic [2:0]                watch_phase,\n"
                      "  output logic [SWEEP_WIDTH-1:0]    watch_sweep_number\n);", name)
    text = substitute(text, "  assign config_ok = has_config & host_reset_clk_n;\n",
                      "  assign config_ok = has_config & host_reset_clk_n;\n"
                      "  assign watch_phase = phase;\n"
                      "  assign watch_sweep_number = sweep_number;\n", name)
    return text


def run_task(folder, config, task, expect_pass):
    print(f"up_count bound: sby {config.name} {task}")
    log = folder / f"{config.stem}_{task}.log"
    with open(log, "w") as handle:
        code = subprocess.call(["sby", "-f", config.name, task], cwd=folder, stdout=handle,
                               stderr=subprocess.STDOUT, timeout=900)
    lines = log.read_text().splitlines()
    for line in lines:
        if "summary:" in line and ("successful proof" in line or "failed assertion" in line
                                   or "reached cover" in line or "returned" in line):
            print("up_count bound:  " + line.split("summary:", 1)[1].strip())
    passed = code == 0 and any("DONE (PASS" in line for line in lines)
    failed = code != 0 and any("DONE (FAIL" in line for line in lines)
    if expect_pass and not passed:
        fail(f"{task} did not pass, see {log}")
    if not expect_pass and not failed:
        fail(f"{task} on the bad copy did not fail on an assertion, see {log}")


def main():
    parser = argparse.ArgumentParser(description="bound on u_link.up_count[113] by k-induction")
    parser.add_argument("--out", default="build/formal/up_count", help="work folder")
    parser.add_argument("--bad", action="store_true",
                        help="run on a copy whose growth flags never fall, which must fail")
    options = parser.parse_args()

    if shutil.which("sby") is None:
        fail("sby is not on PATH")
    folder = (ROOT / options.out).resolve()
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)

    # write the copies and the job
    (folder / "falaise_pkg.sv").write_text((ROOT / "rtl/falaise_pkg.sv").read_text())
    (folder / "window_ctrl.sv").write_text(window_ctrl())
    (folder / "link_array.sv").write_text(link_array(options.bad))
    (folder / "up_count_bound.sv").write_text((ROOT / "tests/formal/up_count_bound.sv").read_text())
    define = "-D TARGET_ONLY " if options.bad else ""
    config = folder / ("bad.sby" if options.bad else "bound.sby")
    config.write_text(
        "[tasks]\nprove\ncover\nbmc\n\n"
        "[options]\nprove: mode prove\nprove: depth 24\ncover: mode cover\ncover: depth 40\n"
        "bmc: mode bmc\nbmc: depth 40\n\n"
        "[engines]\nsmtbmc yices\n\n"
        "[script]\n"
        f"read_slang {define}falaise_pkg.sv window_ctrl.sv link_array.sv up_count_bound.sv --top up_count_bound\n"
        "prep -top up_count_bound\n\n"
        "[files]\nfalaise_pkg.sv\nwindow_ctrl.sv\nlink_array.sv\nup_count_bound.sv\n")
    print(f"up_count bound: copies of window_ctrl and link_array in {folder}")

    # prove, reach, or break
    if options.bad:
        run_task(folder, config, "bmc", expect_pass=False)
        print("up_count bound: the bad copy failed as it must")
    else:
        run_task(folder, config, "prove", expect_pass=True)
        run_task(folder, config, "cover", expect_pass=True)
    print("UP_COUNT BOUND PASS")


if __name__ == "__main__":
    main()
