#!/usr/bin/env python3
# Original and mutant copies of the RTL

import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--rtl", required=True, type=pathlib.Path)
parser.add_argument("--out", required=True, type=pathlib.Path)
args = parser.parse_args()

files = sorted(path for path in args.rtl.glob("*.sv") if path.name != "mcs_pkg.sv")
modules = []
for path in files:
    modules += re.findall(r"^module\s+(\w+)", path.read_text(), re.M)
module_name = re.compile(r"\b(" + "|".join(modules) + r")\b")


def replace_once(text, old, new, where):
    found = text.count(old)
    if found != 1:
        sys.exit(f"pair copies: {where} holds {found} copies of {old.splitlines()[0]!r}, expected one")
    return text.replace(old, new)


# The mutant copy reads its mutant from +pair_mutant=N (0: none) and the tile
# from +pair_tile=T (-2: the tile in which sign-off drew it, -1: every tile).
SELECT = """
  // Read the mutant to apply
  int mutant;
  int mutant_tile;
  initial begin
    if (!$value$plusargs("pair_mutant=%d", mutant))
      mutant = 0;
    if (!$value$plusargs("pair_tile=%d", mutant_tile))
      mutant_tile = -2;
  end

  function automatic bit in_tile(int drawn_tile);
    return mutant_tile == -1 || (mutant_tile == -2 ? drawn_tile : mutant_tile) == int'(tile_id);
  endfunction
"""

LANE_MUTANTS = SELECT + """
  logic mutant_return_enable;
"""

RESIDUE_ENABLE = """    logic beat_enable;

    always_comb begin
      beat_enable = ~rst_n | (active & (phase_grant[b] | phase_retire));

      // tile 1: 'active & (phase_grant[b] | phase_retire)' stuck at 1 in lane 1
      if (mutant == 1 && in_tile(0) && LANE == 1)
        beat_enable = 1'b1;

      // top 2: '~rst_n' stuck at 1 in tile 1 lane 3
      if (mutant == 2 && in_tile(1) && LANE == 3)
        beat_enable = 1'b1;

      // top 23: active stuck at 1 in tile 0 lane 3
      if (mutant == 23 && in_tile(0) && LANE == 3)
        beat_enable = ~rst_n | phase_grant[b] | phase_retire;

      // top 107: rst_n stuck at 0 under '~rst_n' in tile 7 lane 7, which holds the gate open
      if (mutant == 107 && in_tile(7) && LANE == 7)
        beat_enable = 1'b1;
    end

    assign residue_enable[b] = beat_enable;
"""

RETURN_ENABLE = """  always_comb begin
    mutant_return_enable = ~rst_n | (active & (phase_return | phase_retire));

    // control 900: lane 1's return gate shut in phase 7, so gnt_valid stays high
    if (mutant == 900 && in_tile(0) && LANE == 1)
      mutant_return_enable = ~rst_n | (active & phase_return);
  end

  assign return_enable = mutant_return_enable;
"""

SECTION_ENABLE = """    logic write_enable;

    always_comb begin
      write_enable = ~rst_n | section_write[b];

      // tile 100: '~rst_n' stuck at 0 in lane 3
      if (mutant == 100 && in_tile(0) && LANE == 3)
        write_enable = section_write[b];
    end

    assign section_enable[b] = write_enable;
"""


def mutate(name, text):
    where = f"rtl/{name}"
    if name == "mcs_lane.sv":
        text = replace_once(text, "module mcs_lane_mutant\n  import mcs_pkg::*;\n(\n",
                            "module mcs_lane_mutant\n  import mcs_pkg::*;\n#(parameter int LANE = 0)\n(\n"
                            "  input  logic [2:0] tile_id,\n", where)
        text = replace_once(text, "  logic ingress_enable;\n", "  logic ingress_enable;\n" + LANE_MUTANTS, where)
        text = replace_once(text, "    assign residue_enable[b] = ~rst_n | (active & (phase_grant[b] | phase_retire));\n",
                            RESIDUE_ENABLE, where)
        text = replace_once(text, "  assign return_enable = ~rst_n | (active & (phase_return | phase_retire));\n",
                            RETURN_ENABLE, where)
        text = replace_once(text, "  mcs_link_ingress_mutant u_ingress (\n",
                            "  mcs_link_ingress_mutant #(.LANE(LANE)) u_ingress (\n    .tile_id(tile_id),\n", where)
    elif name == "mcs_link_ingress.sv":
        text = replace_once(text, "module mcs_link_ingress_mutant\n  import mcs_pkg::*;\n(\n",
                            "module mcs_link_ingress_mutant\n  import mcs_pkg::*;\n#(parameter int LANE = 0)\n(\n"
                            "  input  logic [2:0] tile_id,\n", where)
        text = replace_once(text, "  logic [BEATS-1:0] section_clk;\n", "  logic [BEATS-1:0] section_clk;\n" + SELECT, where)
        text = replace_once(text, "    assign section_enable[b] = ~rst_n | section_write[b];\n", SECTION_ENABLE, where)
    elif name == "mcs_tile.sv":
        text = replace_once(text, "    mcs_lane_mutant u_lane (\n",
                            "    mcs_lane_mutant #(.LANE(i)) u_lane (\n      .tile_id(tile_id),\n", where)
    return text


# Write both copies with renamed modules
for copy in ("original", "mutant"):
    folder = args.out / copy
    folder.mkdir(parents=True, exist_ok=True)
    for path in files:
        text = module_name.sub(lambda match: f"{match.group(1)}_{copy}", path.read_text())
        if copy == "mutant":
            text = mutate(path.name, text)
        (folder / path.name).write_text(text)
    print(f"pair copies: {len(files)} files in {folder}")
