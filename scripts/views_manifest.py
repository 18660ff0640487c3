#!/usr/bin/env python3
"""Manifest of the hand-off folder: each file, what it holds, and the commit and run that it comes from."""

import argparse
import fnmatch
import hashlib
import os
import sys

# Pattern, content, and whether the file is a copy of the layout (else it is written from the layout by make views)
CONTENTS = [
    ("{design}.odb", "routed database of the final layout (6_final.odb), in the format of the layout tool", True),
    ("{design}.def", "final layout as DEF (6_final.def), the form that OpenROAD and other tools read", True),
    ("{design}.gds", "merged GDS of the final layout (6_final.gds)", True),
    ("{design}.v", "final netlist with the scan chains (6_final.v), without fill cells and antenna diodes", True),
    ("{design}.lef", "abstract: signal pins on Metal3 and Metal4, supply pins on TopMetal1, Metal1 to TopMetal1 "
                     "blocked over the outline", False),
    ("{design}_slow.lib", "timing model, slow corner (1.08 V, 125 C), mode func", False),
    ("{design}_typ.lib", "timing model, typical corner (1.20 V, 25 C), mode func", False),
    ("{design}_fast.lib", "timing model, fast corner (1.32 V, -40 C), mode func", False),
    ("{design}_slow.spef", "parasitics of the final layout, slow corner", False),
    ("{design}_typ.spef", "parasitics of the final layout, typical corner", False),
    ("{design}_fast.spef", "parasitics of the final layout, fast corner", False),
    ("{design}_func.sdc", "constraints of mode func as written (they source the sign-off helper)", False),
    ("{design}_shift.sdc", "constraints of mode shift as written (they source the sign-off helper)", False),
    ("{design}_func_*.sdc", "mode func as the timer resolves it on the final layout at one corner", False),
    ("{design}_shift_*.sdc", "mode shift as the timer resolves it on the final layout at one corner", False),
    ("skew_schedule.rst", "skew schedule of the final layout (make check-clocks)", False),
    ("hold_buffers.txt", "hold-fixing cells of the final layout against the budget (make check-hold-buffers)", False),
    ("lef_check.txt", "the abstract's pin layers and obstructions against the layout (scripts/check_lef.py)", False),
    ("model_check.rst", "the timing models in a small top against flat timing, per port and corner", False),
    ("manifest.rst", "this list", False),
    ("logs", "session logs, the generated top, the figures of each timing session", False),
]

REQUIRED = ["{design}.odb", "{design}.def", "{design}.gds", "{design}.v", "{design}.lef",
            "{design}_slow.lib", "{design}_typ.lib", "{design}_fast.lib",
            "{design}_slow.spef", "{design}_typ.spef", "{design}_fast.spef",
            "{design}_func.sdc", "{design}_shift.sdc",
            "{design}_func_slow.sdc", "{design}_func_typ.sdc", "{design}_func_fast.sdc",
            "{design}_shift_slow.sdc", "{design}_shift_typ.sdc", "{design}_shift_fast.sdc",
            "skew_schedule.rst", "hold_buffers.txt", "lef_check.txt", "model_check.rst"]


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()[:16]


def table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    border = "  ".join("=" * width for width in widths)
    lines = [border, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), border]
    lines += ["  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(border)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--design", default="kenora_rx")
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True, help="commit of the checkout that wrote the views")
    parser.add_argument("--layout-commit", required=True, help="commit that built the layout")
    parser.add_argument("--layout", required=True, help="folder of the layout's results")
    parser.add_argument("--grade", required=True, help="speed grade in MHz, whose core period the constraints take")
    options = parser.parse_args()

    contents = [(pattern.format(design=options.design), text, copied) for pattern, text, copied in CONTENTS]
    names = sorted(os.listdir(options.views)) + ["manifest.rst"]
    problems = [f"missing: {name}" for name in (entry.format(design=options.design) for entry in REQUIRED)
                if name not in names]
    problems += [f"no {what} given" for what, value in (("commit", options.commit), ("layout commit", options.layout_commit),
                                                         ("run", options.run)) if not value.strip()]
    entries = []
    for name in dict.fromkeys(names):
        match = next((index for index, (pattern, text, copied) in enumerate(contents) if fnmatch.fnmatchcase(name, pattern)), None)
        if match is None:
            problems.append(f"not described: {name}")
            continue
        pattern, text, copied = contents[match]
        path = os.path.join(options.views, name)
        sha = digest(path) if os.path.isfile(path) and name != "manifest.rst" else ""
        entries.append((match, name, [name, text, options.layout_commit if copied else options.commit, options.run, sha]))
    rows = [row for index, name, row in sorted(entries)]

    lines = [
        f"Kenora-RX hand-off views, {options.grade} MHz grade",
        "=" * len(f"Kenora-RX hand-off views, {options.grade} MHz grade"),
        "",
        f"The timing models and the resolved constraints hold the core period of the {options.grade} MHz grade",
        "(CORE_PERIOD in the functional constraints). The layout, parasitics and reports are the same for every grade.",
        "",
        f"Written by make views (scripts/views_manifest.py) from the final layout of run {options.run}, which",
        f"commit {options.layout_commit} built. The views target read it from {options.layout}",
        f"and wrote the other files at commit {options.commit}. The hash is the first 16 hex digits of each file's",
        "SHA-256.",
        "",
        table(["File", "Content", "Commit", "Run", "SHA-256"], rows),
        "",
    ]
    with open(os.path.join(options.views, "manifest.rst"), "w") as manifest:
        manifest.write("\n".join(lines))
    for problem in problems:
        print(f"manifest: {problem}")
    print(f"manifest: {len(rows)} entries, {'complete' if not problems else 'INCOMPLETE'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
