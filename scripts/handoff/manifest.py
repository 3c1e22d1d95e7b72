#!/usr/bin/env python3
# Helmsman hand-off manifest

import hashlib
import os
import sys

folder, target, layout_def, layout_gds = sys.argv[1:5]
router = "router session"

# Command that makes each view, by file name
commands = {
    "README.rst": "cp doc/handoff/README.rst",
    "helmsman_chip.gds": "cp FINAL/" + os.path.basename(layout_gds),
    "helmsman_chip.def": "cp FINAL/" + os.path.basename(layout_def),
    "helmsman_chip.v": router + " scripts/handoff/views.tcl: write_verilog -remove_cells {fill, decap, I/O filler}",
    "helmsman_chip_pwr.v": router + " scripts/handoff/views.tcl: write_verilog -include_pwr_gnd",
    "helmsman_chip_typ.spef": "OpenROAD session scripts/handoff/spef.tcl: extract_parasitics (IHP_rcx_patterns.rules), write_spef",
    "helmsman_chip_slow.spef": "OpenROAD session scripts/handoff/spef.tcl: typical SPEF with *C_UNIT 1.12 PF",
    "helmsman_chip_fast.spef": "OpenROAD session scripts/handoff/spef.tcl: typical SPEF with *C_UNIT 0.88 PF",
    "helmsman_chip.lef": router + " scripts/handoff/views.tcl: write_abstract_lef, VDD and VSS on their bond pads",
    "pads.txt": router + " scripts/handoff/lists.tcl",
    "keepout.txt": router + " scripts/handoff/lists.tcl, then klayout scripts/handoff/keepout_gds.py",
    "scan_chains.txt": router + " scripts/handoff/scan_list.tcl",
}
for mode in ("func", "shift", "bist", "capture"):
    commands["helmsman_%s.sdc" % mode] = router + " scripts/handoff/mode_sdc.tcl (HANDOFF_MODE=%s): read_sdc constraints/%s.sdc, write_sdc" % (mode, mode)
for corner in ("slow", "typ", "fast"):
    commands["helmsman_chip_%s.lib" % corner] = router + " scripts/handoff/timing_model.tcl (HANDOFF_CORNER=%s): write_timing_model" % corner

# List every view of the folder by name, without work files and logs
names = sorted(name for name in os.listdir(folder) if os.path.isfile(os.path.join(folder, name)) and name != os.path.basename(target))
missing = sorted(set(commands) - set(names))
unknown = sorted(set(names) - set(commands))
if missing or unknown:
    for name in missing:
        print("FAIL manifest: %s was not made" % name)
    for name in unknown:
        print("FAIL manifest: %s has no command" % name)
    sys.exit(1)

lines = [
    "# Hand-off manifest of helmsman_chip, written by scripts/handoff/manifest.py",
    "# File, size in bytes, sha256 and the command that made it. FINAL is the final layout's folder",
    "# (build/flow/final unless HANDOFF_LAYOUT names another).",
]
for name in names:
    digest = hashlib.sha256()
    with open(os.path.join(folder, name), "rb") as view:
        for block in iter(lambda: view.read(1 << 20), b""):
            digest.update(block)
    lines.append("%-26s %11d  %s  %s" % (name, os.path.getsize(os.path.join(folder, name)), digest.hexdigest(), commands[name]))
with open(target, "w") as out:
    out.write("\n".join(lines) + "\n")
print("manifest: %d views in %s" % (len(names), target))
