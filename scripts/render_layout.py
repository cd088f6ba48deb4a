#!/usr/bin/env python3
# Layout picture
"""Renders a DEF of the block to PNG with OpenROAD's GUI, off screen."""

import argparse
import os
import subprocess
import sys
import tempfile
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lefs", required=True, help="file listing the LEFs, technology first")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--resolution", type=float, default=0.25, help="um per pixel")
    parser.add_argument("--layers", default="", help="only these layers, comma separated (default all)")
    args = parser.parse_args()

    lefs = [line.strip() for line in Path(args.lefs).read_text().splitlines() if line.strip()]
    script = [f"read_lef {lef}" for lef in lefs]
    script.append(f"read_def {Path(args.def_file).resolve()}")
    script.append("gui::set_display_controls {Instances/Physical/*} visible false")
    if args.layers:
        script.append("gui::set_display_controls {Layers/*} visible false")
        for layer in args.layers.split(","):
            script.append(f"gui::set_display_controls {{Layers/{layer}}} visible true")
    script.append(f"save_image -resolution {args.resolution} {Path(args.out).resolve()}")

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write("\n".join(script) + "\n")
        tcl = handle.name
    env = dict(os.environ, QT_QPA_PLATFORM="offscreen")
    print(f"render_layout: {args.def_file} -> {args.out}")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", tcl],
                            env=env, capture_output=True, text=True, timeout=900)
    os.unlink(tcl)
    if result.returncode != 0 or not Path(args.out).exists():
        sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
        sys.exit("render_layout: no picture")
    print(f"render_layout: wrote {args.out}")


if __name__ == "__main__":
    main()
