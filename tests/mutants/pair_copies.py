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

LANE_ENABLE = SELECT + """
  logic head_test_enable;

  always_comb begin
    head_enable = ~rst_n | key_valid | staged_valid;
    head_test_enable = scan_en;

    // tile 5 and 104: '~rst_n | key_valid' stuck at 1 in lanes 1 and 4
    if ((mutant == 5 && in_tile(0) && LANE == 1) || (mutant == 104 && in_tile(0) && LANE == 4))
      head_enable = 1'b1 | staged_valid;

    // tile 93: staged_valid stuck at 1 in lane 2
    if (mutant == 93 && in_tile(0) && LANE == 2)
      head_enable = ~rst_n | key_valid | 1'b1;

    // tile 7: test enable stuck at 1 at the SE pin of lane 4's head gate
    if (mutant == 7 && in_tile(0) && LANE == 4)
      head_test_enable = 1'b1;

    // top 12: '~rst_n' stuck at 0 in tile 3 lane 2
    if (mutant == 12 && in_tile(3) && LANE == 2)
      head_enable = 1'b0 | key_valid | staged_valid;

    // control 1: lane 1's head gate never opens
    if (mutant == 1 && in_tile(0) && LANE == 1)
      head_enable = 1'b0;
  end
"""

WINNER_ENABLE = SELECT + """
  logic winner_load;
  logic winner_valid_load;

  always_comb begin
    winner_load = phase[1];
    winner_valid_load = phase[1];

    // tile 90: phase[1] stuck at 1 as winner_valid's load enable
    if (mutant == 90 && in_tile(0))
      winner_valid_load = 1'b1;

    // top 98: phase[1] inverted there, in tile 4
    if (mutant == 98 && in_tile(4))
      winner_valid_load = ~phase[1];

    // control 91: every winner register loads in every cycle
    if (mutant == 91 && in_tile(0)) begin
      winner_load = 1'b1;
      winner_valid_load = 1'b1;
    end
  end

  always_ff @(posedge sclk) begin
    if (!rst_n)
      winner_valid <= '0;
    else if (winner_valid_load)
      winner_valid <= root_valid;
  end

  // Arrange the winners by beat
"""


def mutate(name, text):
    where = f"rtl/{name}"
    if name == "mcs_lane.sv":
        text = replace_once(text, "module mcs_lane_mutant\n  import mcs_pkg::*;\n(\n",
                            "module mcs_lane_mutant\n  import mcs_pkg::*;\n#(parameter int LANE = 0)\n(\n"
                            "  input  logic [2:0] tile_id,\n", where)
        text = replace_once(text, "  assign head_enable = ~rst_n | key_valid | staged_valid;\n", LANE_ENABLE, where)
        text = replace_once(text, "    .enable(head_enable),\n    .test_enable(scan_en),\n",
                            "    .enable(head_enable),\n    .test_enable(head_test_enable),\n", where)
    elif name == "mcs_loop_port.sv":
        text = replace_once(text, "module mcs_loop_port_mutant\n  import mcs_pkg::*;\n(\n",
                            "module mcs_loop_port_mutant\n  import mcs_pkg::*;\n(\n"
                            "  input  logic [2:0] tile_id,\n", where)
        text = replace_once(text, "      winner_valid <= '0;\n", "", where)
        text = replace_once(text, "    end else if (phase[1]) begin\n      winner_valid <= root_valid;\n",
                            "    end else if (winner_load) begin\n", where)
        text = replace_once(text, "  // Arrange the winners by beat\n", WINNER_ENABLE, where)
    elif name == "mcs_tile.sv":
        text = replace_once(text, "    mcs_lane_mutant u_lane (\n",
                            "    mcs_lane_mutant #(.LANE(i)) u_lane (\n      .tile_id(tile_id),\n", where)
        text = replace_once(text, "  mcs_loop_port_mutant u_loop (\n",
                            "  mcs_loop_port_mutant u_loop (\n    .tile_id(tile_id),\n", where)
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
