#!/usr/bin/env python3
# Floorplan generator
"""Writes the floorplan script of tigress_ste from the synthesized netlist.

The outline is an L: a 3:2 rectangle whose northeast corner (40% of the width by
45% of the height) belongs to another block. The rectangle was sized at RTL
freeze so that standard cells and macros filled 62% of the L, and is frozen
since: the script keeps it and reports the utilization of the netlist given.
Macros stand in column pairs whose pin edges face a shared channel.
"""

import argparse
import math
import re
import sys
from pathlib import Path

UTILIZATION = 0.62
ASPECT = 1.5
# The frozen outline (um), sized at RTL freeze from the released netlist at 62%
# utilization; the SoC's floorplan and the block's LEF view rest on it
FROZEN_DIE = (426.168, 284.040)
NOTCH_WIDTH = 0.40
NOTCH_HEIGHT = 0.45

# Manufacturing and track grids (um)
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
MACRO_X_GRID = 0.432
MACRO_Y_GRID = 0.096
DIE_GRID = 0.216

# Column pairs
EDGE = 2.0
CHANNEL = 10.0
PAIR_GAP = 4.0
HALO = 2.0
# Gap between stacked memories: the first pin sits 0.048 um above a memory's
# edge, and wide M4 needs 0.072 um to the obstruction of the memory below
STACK_GAP = 2 * MACRO_Y_GRID
# A rail closer than this to the notch's lower edge gets no strap vias (um)
RAIL_CLEARANCE = 0.100
CORE_MARGIN_X = 0.540
CORE_MARGIN_Y = 0.540

BANK = "fakeram_256x64"
TALL = "fakeram_256x128"
POSITION = "fakeram7_128x64"

# Instance name patterns of the memories
BANK_PATTERN = "*bank*"
ROW_PATTERN = "*row_buffer*"
PATCH_PATTERN = "*patch*"


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def glob_to_regex(pattern):
    return re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")


def read_lef_sizes(paths):
    """Return {macro: (width, height)} from LEF files."""
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                name = None
    return sizes


def read_instances(netlist):
    """Return [(master, instance)] of the top module's cells."""
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]\.]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
    found = []
    for line in Path(netlist).read_text().splitlines():
        match = pattern.match(line)
        if match and match.group(1) not in keywords:
            name = match.group(2)
            if name.startswith("\\"):
                name = name[1:]
            found.append((match.group(1), name))
    return found


def pair_span(width):
    return snap_up(2 * width + CHANNEL, MACRO_X_GRID)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF files")
    parser.add_argument("--out", required=True, help="floorplan Tcl to write")
    parser.add_argument("--top", default="tigress_ste")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    instances = read_instances(args.netlist)
    cell_area = 0.0
    macro_area = 0.0
    macros = {BANK: [], TALL: [], POSITION: []}
    unknown = set()
    for master, name in instances:
        if master in macros:
            macros[master].append(name)
            macro_area += sizes[master][0] * sizes[master][1]
        elif master in sizes:
            cell_area += sizes[master][0] * sizes[master][1]
        else:
            unknown.add(master)
    if unknown:
        sys.exit(f"floorplan: no LEF size for {sorted(unknown)[:5]}")

    # Check the memories against the specification
    counts = {BANK: 32, TALL: 15, POSITION: 1}
    for master, count in counts.items():
        if len(macros[master]) != count:
            sys.exit(f"floorplan: {len(macros[master])} {master} in the netlist, expected {count}")
    bank_regex = glob_to_regex(BANK_PATTERN)
    if not all(bank_regex.match(name) for name in macros[BANK]):
        sys.exit(f"floorplan: a {BANK} does not match {BANK_PATTERN}")
    row_regex = glob_to_regex(ROW_PATTERN)
    patch_regex = glob_to_regex(PATCH_PATTERN)
    rows = [name for name in macros[TALL] if row_regex.match(name)]
    patches = [name for name in macros[TALL] if patch_regex.match(name)]
    spectra = [name for name in macros[TALL] if name not in rows and name not in patches]
    if (len(rows), len(patches), len(spectra)) != (3, 4, 8):
        sys.exit(f"floorplan: row, patch and spectrum memories are {len(rows)}, {len(patches)}, {len(spectra)}")
    print(f"floorplan: {len(instances)} cells, standard cells {cell_area:.1f} um2, macros {macro_area:.1f} um2")

    # Keep the frozen outline; the L's share at the target utilization is reported beside it
    die_w, die_h = FROZEN_DIE
    l_area = (cell_area + macro_area) / UTILIZATION
    notch_w = snap_down(NOTCH_WIDTH * die_w, DIE_GRID)
    notch_h = snap_down(NOTCH_HEIGHT * die_h, DIE_GRID)
    notch_x = die_w - notch_w
    notch_y = die_h - notch_h
    l_real = die_w * die_h - notch_w * notch_h
    utilization = (cell_area + macro_area) / l_real
    print(f"floorplan: die {die_w:.3f} x {die_h:.3f} um, notch {notch_w:.3f} x {notch_h:.3f} um, "
          f"L {l_real:.0f} um2, utilization {100 * utilization:.1f}% (an L of {l_area:.0f} um2 would give "
          f"{100 * UTILIZATION:.0f}%)")

    # Bank array: eight column pairs along the south edge, flush east
    bank_w, bank_h = sizes[BANK]
    span = pair_span(bank_w)
    bank_x0 = snap_down(die_w - EDGE - 8 * span - 7 * PAIR_GAP, MACRO_X_GRID)
    bank_y0 = snap_up(EDGE, MACRO_Y_GRID)
    bank_slots = []
    for pair in range(8):
        left = bank_x0 + pair * (span + PAIR_GAP)
        right = left + span - bank_w
        for stack, x, orient in (("left", left, "MY"), ("right", right, "R0")):
            for row in range(2):
                bank_slots.append((x, bank_y0 + row * (bank_h + STACK_GAP), orient))
    bank_top = bank_y0 + 2 * bank_h + STACK_GAP
    bank_channels = [(bank_x0 + pair * (span + PAIR_GAP) + bank_w,
                      bank_x0 + pair * (span + PAIR_GAP) + span - bank_w) for pair in range(8)]

    # West memory array: four column pairs along the north edge, flush west
    tall_w, tall_h = sizes[TALL]
    tall_span = pair_span(tall_w)
    tall_x0 = snap_up(EDGE, MACRO_X_GRID)
    tall_y0 = snap_down(die_h - EDGE - 2 * tall_h - STACK_GAP, MACRO_Y_GRID)
    tall_slots = {}
    for pair in range(4):
        left = tall_x0 + pair * (tall_span + PAIR_GAP)
        right = left + tall_span - tall_w
        for stack, x, orient in (("left", left, "MY"), ("right", right, "R0")):
            for row in range(2):
                tall_slots[(pair, stack, row)] = (x, tall_y0 + row * (tall_h + STACK_GAP), orient)
    tall_east = tall_x0 + 4 * tall_span + 3 * PAIR_GAP

    # Check the arrays against the outline
    foot = bank_x0 - HALO
    strip = tall_y0 - bank_top
    if foot < 15.0 or strip < 6.0 or tall_east + HALO > notch_x:
        sys.exit(f"floorplan: arrays do not fit: west foot {foot:.1f} um, lane strip {strip:.1f} um, "
                 f"memory array east edge {tall_east:.1f} um against the notch at {notch_x:.1f} um")

    # Row buffers nearest the lanes, patch buffer at the west edge, spectra between
    row_slots = [tall_slots[(3, "left", 0)], tall_slots[(3, "right", 0)], tall_slots[(3, "right", 1)]]
    patch_slots = [tall_slots[(0, stack, row)] for stack in ("left", "right") for row in (0, 1)]
    spectrum_slots = [tall_slots[(pair, stack, row)] for pair in (1, 2) for stack in ("left", "right") for row in (0, 1)]

    # Position memory against the notch, pins facing west
    pos_w, pos_h = sizes[POSITION]
    pos_slot = (snap_down(notch_x - HALO - pos_w - 8.0, MACRO_X_GRID),
                snap_up(notch_y + 12.0, MACRO_Y_GRID), "R0")

    # Pin segments
    west_foot = (bank_y0, tall_y0)
    south_segments = [(a + 0.5, b - 0.5) for a, b in bank_channels]

    def slot_list(slots):
        return "\n".join(f"  {{{x:.3f} {y:.3f} {orient}}}" for x, y, orient in slots)

    def segment_list(segments):
        return " ".join(f"{{{a:.3f} {b:.3f}}}" for a, b in segments)

    tcl = f"""# Floorplan of {args.top}
# Generated by scripts/floorplan.py from {args.netlist}; do not edit.
# Standard cells {cell_area:.1f} um2, macros {macro_area:.1f} um2, L {l_real:.1f} um2, utilization {100 * utilization:.2f}%

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline
set die_w {die_w:.3f}
set die_h {die_h:.3f}
set notch_x {notch_x:.3f}
set notch_y {notch_y:.3f}
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_w $die_h] \\
  -core_area {{{CORE_MARGIN_X:.3f} {CORE_MARGIN_Y:.3f} {die_w - CORE_MARGIN_X:.3f} {die_h - CORE_MARGIN_Y:.3f}}}
source $::platform_dir/openRoad/make_tracks.tcl

# Find macros by master and name, in index order
proc find_macros {{master pattern {{exclude {{}}}}}} {{
  set found {{}}
  foreach inst [[ord::get_db_block] getInsts] {{
    if {{[[$inst getMaster] getName] ne $master}} continue
    set name [$inst getName]
    if {{![string match $pattern $name]}} continue
    if {{[lsearch -exact $exclude $name] >= 0}} continue
    lappend found $name
  }}
  return [lsort -dictionary $found]
}}

# Place macros into slots of x, y and orientation
proc place_in_slots {{names slots}} {{
  if {{[llength $names] > [llength $slots]}} {{
    error "[llength $names] macros for [llength $slots] slots"
  }}
  foreach name $names slot $slots {{
    if {{$name eq ""}} break
    lassign $slot x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
  }}
}}

# Bank array: column pair q holds bank quad q
set banks [find_macros {BANK} {{{BANK_PATTERN}}}]
place_in_slots $banks {{
{slot_list(bank_slots)}
}}

# West memory array
set row_buffers [find_macros {TALL} {{{ROW_PATTERN}}}]
place_in_slots $row_buffers {{
{slot_list(row_slots)}
}}
set patches [find_macros {TALL} {{{PATCH_PATTERN}}}]
place_in_slots $patches {{
{slot_list(patch_slots)}
}}
set spectra [find_macros {TALL} * [concat $row_buffers $patches]]
place_in_slots $spectra {{
{slot_list(spectrum_slots)}
}}

# Position memory in the notch corner
place_in_slots [find_macros {POSITION} *] {{
{slot_list([pos_slot])}
}}

# Block the notch on every layer
create_blockage -region [list $notch_x $notch_y $die_w $die_h]
foreach layer [[ord::get_db_tech] getLayers] {{
  if {{[$layer getType] ne "ROUTING"}} continue
  odb::dbObstruction_create $block $layer \\
    [expr {{round($notch_x * $dbu)}}] [expr {{round($notch_y * $dbu)}}] \\
    [expr {{round($die_w * $dbu)}}] [expr {{round($die_h * $dbu)}}]
}}

# Cut the rows at the notch. The supply straps stop short of the notch's
# blockage, and so miss a rail that runs within RAIL_CLEARANCE of its lower
# edge; the row under such a rail is cut too, or its cells hang on a rail fed
# only from the west.
set rail_clearance {RAIL_CLEARANCE:.3f}
foreach row [$block getRows] {{
  set box [$row getBBox]
  if {{[$box yMax] <= round(($notch_y - $rail_clearance) * $dbu) || [$box xMax] <= round($notch_x * $dbu)}} continue
  set site [$row getSite]
  set origin [$row getOrigin]
  set step [$row getSpacing]
  set sites [expr {{(round($notch_x * $dbu) - [lindex $origin 0]) / $step}}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites $step
}}

# Spread ports evenly over segments of an edge, on the layer's tracks. The pins
# lie inside the L, so inward gives the side of the L. Pins on the notch's edges
# keep 0.1 um from its routing blockage, which would else break spacing.
proc spread_pins {{ports layer edge position inward segments}} {{
  set pin_length 0.4
  set length 0.0
  foreach segment $segments {{
    set length [expr {{$length + [lindex $segment 1] - [lindex $segment 0]}}]
  }}
  set step [expr {{$length / [llength $ports]}}]
  set index 0
  set gap [expr {{($position == 0.0) ? 0.0 : 0.1}}]
  set across [expr {{$position + $inward * ($pin_length / 2.0 + $gap)}}]
  foreach segment $segments {{
    lassign $segment from to
    set along [expr {{$from + $step / 2.0}}]
    while {{$along < $to && $index < [llength $ports]}} {{
      set along_track [expr {{0.012 + 0.048 * round(($along - 0.012) / 0.048)}}]
      if {{$edge eq "vertical"}} {{
        set location [list $across $along_track]
        set size [list $pin_length 0.024]
      }} else {{
        set location [list $along_track $across]
        set size [list 0.024 $pin_length]
      }}
      place_pin -pin_name [lindex $ports $index] -layer $layer -location $location -pin_size $size
      incr index
      set along [expr {{$along + $step}}]
    }}
  }}
  if {{$index < [llength $ports]}} {{
    error "[expr {{[llength $ports] - $index}}] ports left over on $layer"
  }}
}}

proc port_names {{args}} {{
  set names {{}}
  foreach pattern $args {{
    set group {{}}
    foreach port [get_ports $pattern] {{
      lappend group [get_full_name $port]
    }}
    set names [concat $names [lsort -dictionary $group]]
  }}
  return $names
}}

# Scan ports in pairs of input and output by chain
proc scan_port_names {{chains}} {{
  set names [list scan_en]
  for {{set chain 0}} {{$chain < $chains}} {{incr chain}} {{
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }}
  return $names
}}

# Tile stream on the west edge at the west foot
spread_pins [port_names tile_*] M4 vertical 0.0 1 {{{{{west_foot[0]:.3f} {west_foot[1]:.3f}}}}}

# Refill and drain on the south edge under the bank channels
# The drain handshake sits amid the drain data, whose registers it enables
set drain_data [port_names drain_tdata*]
set drain_half [expr {{[llength $drain_data] / 2}}]
set south_ports [concat [port_names refill_*] [lrange $drain_data 0 [expr {{$drain_half - 1}}]] \
  [port_names drain_tvalid drain_tready drain_tlast] [lrange $drain_data $drain_half end]]
spread_pins $south_ports M5 horizontal 0.0 1 {{{segment_list(south_segments)}}}

# Clocks and resets at the notch's inner corner
spread_pins [port_names core_clk cfg_clk] M4 vertical $notch_x -1 [list [list [expr {{$notch_y + 1.0}}] [expr {{$notch_y + 3.0}}]]]
spread_pins [port_names core_rst_n cfg_rst_n] M5 horizontal $notch_y -1 [list [list [expr {{$notch_x + 1.0}}] [expr {{$notch_x + 3.0}}]]]

# Position stream, registers and interrupt on the notch's west edge
spread_pins [port_names pos_* axil_* irq] M4 vertical $notch_x -1 [list [list [expr {{$notch_y + 5.0}}] [expr {{$die_h - 2.0}}]]]

# Scan on the notch's south edge next to the corner, where every chain starts and ends
spread_pins [scan_port_names 32] M5 horizontal $notch_y -1 [list [list [expr {{$notch_x + 5.0}}] [expr {{$notch_x + 45.0}}]]]
"""
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(tcl)
    print(f"floorplan: wrote {args.out}")


if __name__ == "__main__":
    main()
