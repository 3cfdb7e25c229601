#!/usr/bin/env python3
"""Decap cell capacitance and leakage from the kits' device models."""

import os
import re
import subprocess
import sys
import tempfile

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")

# Cell, kit, supply (V)
CELLS = [
    ("sg13g2_decap_8", "ihp", 1.2),
    ("sg13g2_decap_4", "ihp", 1.2),
] + [(f"DECAPx{size}_ASAP7_75t_{vt}", "asap7", 0.7) for vt in ("R", "L", "SL") for size in (10, 6, 4, 2, 1)]


def subcircuit(path, name):
    """The subcircuit's text from a kit netlist, with continuation lines joined"""
    text = open(path).read().replace("\n+", " ")
    match = re.search(rf"^\.subckt\s+{re.escape(name)}\s.*?^\.ends", text, re.I | re.M | re.S)
    if not match:
        sys.exit(f"decap_capacitance: no subcircuit {name} in {path}")
    return match.group(0)


def deck(cell, kit, supply):
    if kit == "ihp":
        netlist = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice"
        body = subcircuit(netlist, cell)
        header = ".lib cornerMOSlv.lib mos_tt\n"
        pins = "vdd 0"
    else:
        vt = cell.rsplit("_", 1)[1]
        netlist = f"{PDK_ROOT}/asap7/netlist/asap7sc7p5t_28_{vt}.cdl"
        # Devices of the OSDI model must be named N..., and the CDL's widths are not model parameters
        body = re.sub(r"^M(\S+)", r"N\1", subcircuit(netlist, cell), flags=re.M)
        body = re.sub(r"\s+w=\S+", "", body)
        header = f".include {PDK_ROOT}/asap7/models/ngspice/7nm_TT.pm\n"
        pins = "vdd 0" if re.search(r"\.subckt\s+\S+\s+VDD\s+VSS", body, re.I) else "0 vdd"
    return f"""* {cell}
{header}{body}
V1 vdd 0 dc {supply} ac 1
X1 {pins} {cell}
.control
op
let leakage = -i(V1)
print leakage
ac lin 1 1e6 1e6
let capacitance = -imag(i(V1)) / (2 * 3.14159265e6)
print capacitance
.endc
.end
"""


def run(cell, kit, supply, folder):
    path = os.path.join(folder, f"{cell}.sp")
    with open(path, "w") as handle:
        handle.write(deck(cell, kit, supply))
    env = dict(os.environ, PDK="ihp-sg13g2")
    if kit == "ihp":
        spiceinit = f"{PDK_ROOT}/ihp-sg13g2/libs.tech/ngspice/.spiceinit"
        with open(os.path.join(folder, ".spiceinit"), "w") as handle:
            handle.write(open(spiceinit).read())
    else:
        with open(os.path.join(folder, ".spiceinit"), "w") as handle:
            handle.write(f"osdi {PDK_ROOT}/asap7/models/osdi/bsimcmg.osdi\n")
    result = subprocess.run(["ngspice", "-b", path], cwd=folder, env=env, capture_output=True, text=True, timeout=120)
    values = dict(re.findall(r"^(leakage|capacitance) = (\S+)", result.stdout, re.M))
    if set(values) != {"leakage", "capacitance"}:
        sys.exit(f"decap_capacitance: ngspice gave no result for {cell}:\n{result.stdout[-800:]}{result.stderr[-800:]}")
    return float(values["capacitance"]), float(values["leakage"])


def main():
    print(f"{'cell':26s} {'supply':>7s} {'C (fF)':>8s} {'leakage (pA)':>13s}")
    for cell, kit, supply in CELLS:
        with tempfile.TemporaryDirectory() as folder:
            capacitance, leakage = run(cell, kit, supply, folder)
        print(f"{cell:26s} {supply:6.2f}V {capacitance * 1e15:8.2f} {leakage * 1e12:13.1f}")


if __name__ == "__main__":
    main()
