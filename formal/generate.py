#!/usr/bin/env python3

import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
RTL = ROOT / "rtl"
FORMAL = ROOT / "formal"
OUT = ROOT / "build" / "formal" / "rtl"

# mutant 5, rtl/ttcm_copy.v:54: the asynchronous reset of written_last_q stuck inactive, so the
# register loads the last-read flag at every clk edge, also while the reset is asserted
COPY_MUTANT = [
    ("    always @(posedge clk or negedge rst_n) begin\n        if (!rst_n) begin\n            reading_q <= 1'b0;\n",
     "    always @(posedge clk) begin\n        written_last_q <= final_q[3];\n    end\n\n"
     "    always @(posedge clk or negedge rst_n) begin\n        if (!rst_n) begin\n            reading_q <= 1'b0;\n"),
    ("            written_last_q <= 1'b0;\n", ""),
    ("            written_last_q <= final_q[3];\n", ""),
]

# the reset assignment alone removed, so the register holds its value through a reset
COPY_HOLD = [
    ("            written_last_q <= 1'b0;\n", ""),
]

RENAME_COPY = [("module ttcm_copy (", "module ttcm_copy_mutant (")]

# mutant 18, rtl/ttcm_forward.v:41: the asynchronous reset of metric_q stuck inactive
FORWARD_MUTANT = [
    ("    always @(posedge clk or negedge rst_n) begin\n        if (!rst_n) begin\n            metric_q <= 88'd0;\n        end else if (load) begin\n",
     "    always @(posedge clk) begin\n        if (load) begin\n"),
    ("module ttcm_forward (", "module ttcm_forward_mutant ("),
]

# mutant 98, rtl/ttcm_backward.v:46: load stuck at 1 in 'load | enable'
BACKWARD_MUTANT = [
    ("        end else if (load | enable) begin\n", "        end else if (1'b1 | enable) begin\n"),
    ("module ttcm_backward (", "module ttcm_backward_mutant ("),
]

# mutant 22, rtl/ttcm_ring.v:122: count_capture inverted as the condition of the count load
RING_MUTANT = [
    ("        if (count_capture) begin\n            count_q <= count_hold;\n",
     "        if (~count_capture) begin\n            count_q <= count_hold;\n"),
]

VARIANTS = {
    "copy_mutant": [("ttcm_copy.v", "ttcm_copy_mutant.v", RENAME_COPY + COPY_MUTANT, None)],
    "copy_hold": [("ttcm_copy.v", "ttcm_copy_mutant.v", RENAME_COPY + COPY_HOLD, None)],
    "core": [
        ("ttcm_forward.v", "ttcm_forward.v", [], "forward_flag.sv"),
        ("ttcm_backward.v", "ttcm_backward.v", [], "backward_flag.sv"),
        ("ttcm_engine.v", "ttcm_engine.v", [], "engine_reads.sv"),
    ],
    "forward_mutant": [("ttcm_forward.v", "ttcm_forward_mutant.v", FORWARD_MUTANT, None)],
    "backward_mutant": [("ttcm_backward.v", "ttcm_backward_mutant.v", BACKWARD_MUTANT, None)],
    "ring": [("ttcm_ring.v", "ttcm_ring.v", [], "ring_crossing.sv")],
    "ring_mutant": [("ttcm_ring.v", "ttcm_ring.v", RING_MUTANT, "ring_crossing.sv")],
}


def replace_once(text, old, new, where):
    count = text.count(old)
    if count != 1:
        sys.exit(f"generate: {where}: expected text found {count} times:\n{old}")
    return text.replace(old, new)


def build(source, edits, snippet):
    text = (RTL / source).read_text()
    for old, new in edits:
        text = replace_once(text, old, new, f"rtl/{source}")
    if snippet:
        properties = (FORMAL / snippet).read_text()
        text = replace_once(text, "\nendmodule\n", "\n" + properties + "\nendmodule\n", f"rtl/{source}")
    return text


def main():
    for variant, files in VARIANTS.items():
        folder = OUT / variant
        folder.mkdir(parents=True, exist_ok=True)
        for source, target, edits, snippet in files:
            (folder / target).write_text(build(source, edits, snippet))
            print(f"generate: {(folder / target).relative_to(ROOT)}")


if __name__ == "__main__":
    main()
