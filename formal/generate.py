#!/usr/bin/env python3

import pathlib
import re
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

# mutant 22, rtl/ttcm_ring.v:126: count_capture inverted as the condition of the count load
RING_MUTANT = [
    ("        if (count_capture) begin\n            count_q <= count_hold;\n",
     "        if (~count_capture) begin\n            count_q <= count_hold;\n"),
]

# the core's half of the count handshake reset with the core, and its acknowledge synchronizer
# reset to 1, as before the count handshake was reset with the ring domain's half
RING_RESET_MUTANT = [
    ("    ttcm_sync u_count_acknowledge_sync (\n        .clk(clk),\n        .rst_n(count_rst_n),\n",
     "    ttcm_sync #(\n        .RESET_VALUE(1'b1)\n    ) u_count_acknowledge_sync (\n        .clk(clk),\n        .rst_n(rst_n),\n"),
    ("    always @(posedge clk or negedge count_rst_n) begin\n        if (!count_rst_n) begin\n            count_request_q <= 1'b0;\n",
     "    always @(posedge clk or negedge rst_n) begin\n        if (!rst_n) begin\n            count_request_q <= 1'b0;\n"),
]

# each gated module, its clock gates under test and, for the narrow variant, one enable cut
# below the load condition that its register group still holds in the always block
GATED = {
    "ttcm_permute": (["u_setup_gate", "u_previous_gate", "u_last_gate"],
                     (".enable(previous_load),", ".enable(previous_load & index_q[0]),")),
    "ttcm_input": (["u_start_config_gate", "u_buffer_gate", "u_record0_gate", "u_record1_gate"],
                   (".enable(record0_load),", ".enable(record0_load & start_config_q[0]),")),
    "ttcm_output": (["u_fifo_gate"],
                    (".enable(push),", ".enable(push & fifo_write_q[0]),")),
    "ttcm_engine": (["u_collect_gate", "u_last0_gate", "u_last1_gate", "u_stored_gate"],
                    (".enable(stored_load),", ".enable(stored_load & ascending_q),")),
}


def gated_edits(module, narrow, name=None):
    gates, enable_cut = GATED[module]
    name = name or module
    edits = [(f"module {name} (", f"module {name}_gated (")]
    edits += [(f"    ttcm_clock_gate {gate} (", f"    ttcm_clock_gate_latch {gate} (") for gate in gates]
    if narrow:
        edits.append(enable_cut)
    return edits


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
    "ring_reset_mutant": [("ttcm_config.v", "ttcm_config.v", RING_RESET_MUTANT, None)],
    "gate": [(f"{module}.v", f"{module}_gated.v", gated_edits(module, False), None) for module in GATED],
    "gate_narrow": [(f"{module}.v", f"{module}_gated.v", gated_edits(module, True), None) for module in GATED],
}

# the gated groups of ttcm_engine with their load logic, cut out between these lines
ENGINE_GROUPS = [
    ("    localparam BACKWARD = 4;\n", "\n\n"),
    ("    wire        collect_load;\n", "\n\n"),
    ("    assign collect_load =", "    // initial forward metric\n"),
    ("    assign last_load =", "    // metric for the spare bits"),
    ("    assign stored_load =", "    assign spare_state ="),
]


def cut(text, start, end, where):
    if text.count(start) != 1:
        sys.exit(f"generate: {where}: expected text found {text.count(start)} times:\n{start}")
    first = text.index(start)
    return text[first:text.index(end, first + len(start))].rstrip("\n") + "\n"


def engine_groups(narrow):
    engine = (RTL / "ttcm_engine.v").read_text()
    pieces = [cut(engine, start, end, "rtl/ttcm_engine.v") for start, end in ENGINE_GROUPS]
    text = replace_once((FORMAL / "engine_groups.v").read_text(), "    // groups of ttcm_engine\n",
                        "\n".join(pieces), "formal/engine_groups.v")
    if narrow is None:
        return text
    for old, new in gated_edits("ttcm_engine", narrow, "ttcm_engine_groups"):
        text = replace_once(text, old, new, "formal/engine_groups.v")
    return text


# module-level registers, one per line, with an optional unpacked range
REGISTER = re.compile(r"^    reg\s+(?:\[[^\]]*\]\s*)?(\w+)\s*(?:\[(\d+):(\d+)\])?;", re.MULTILINE)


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


def register_checks(module):
    lines = []
    for name, first, last in REGISTER.findall((RTL / f"{module}.v").read_text()):
        if first:
            low, high = sorted((int(first), int(last)))
            names = [f"{name}[{index}]" for index in range(low, high + 1)]
        else:
            names = [name]
        lines += [f"        assert (u_gated.{entry} == u_open.{entry});" for entry in names]
    return "    always @* begin\n" + "\n".join(lines) + "\n    end\n"


def main():
    # a gate left off the list would stay open in the gated copy
    for module, (gates, _) in GATED.items():
        found = re.findall(r"ttcm_clock_gate (u_\w+) \(", (RTL / f"{module}.v").read_text())
        if sorted(found) != sorted(gates):
            sys.exit(f"generate: rtl/{module}.v: clock gates {found}, listed {gates}")

    for module in GATED:
        target = OUT / "gate" / f"{module}_registers.svh"
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(register_checks(module))
        print(f"generate: {target.relative_to(ROOT)}")

    groups = [("gate", "ttcm_engine_groups.v", None), ("gate", "ttcm_engine_groups_gated.v", False),
              ("gate_narrow", "ttcm_engine_groups_gated.v", True)]
    for variant, target, narrow in groups:
        (OUT / variant).mkdir(parents=True, exist_ok=True)
        (OUT / variant / target).write_text(engine_groups(narrow))
        print(f"generate: {(OUT / variant / target).relative_to(ROOT)}")

    for variant, files in VARIANTS.items():
        folder = OUT / variant
        folder.mkdir(parents=True, exist_ok=True)
        for source, target, edits, snippet in files:
            (folder / target).write_text(build(source, edits, snippet))
            print(f"generate: {(folder / target).relative_to(ROOT)}")


if __name__ == "__main__":
    main()
