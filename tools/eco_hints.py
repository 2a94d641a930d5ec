#!/usr/bin/env python3
import re
import shutil
import sys
from pathlib import Path

PAIRS = 4
STAGES = ["cells.v", "adders.v", "mapped.v"]


def register_input(text, name):
    pattern = r"\.D\(([^()]+)\),\.Q\(" + re.escape(name) + r" \)\);"
    found = re.findall(pattern, text)
    if len(found) != 1:
        sys.exit(f"eco_hints: {len(found)} registers {name}")
    return found[0]


def gate_enable(text, name):
    pattern = re.escape(name) + r"\s+\([^;]*?\.ENA\(([^()]+)\)"
    found = re.findall(pattern, text)
    if len(found) != 1:
        sys.exit(f"eco_hints: {len(found)} clock gates {name}")
    return found[0]


def rewire(text, name, net):
    pattern = r"\.D\([^()]+\),\.Q\(" + re.escape(name) + r" \)\);"
    replacement = f".D({net}),.Q({name} ));"
    return re.sub(pattern, lambda match: replacement, text, count=1)


# The ECO layout keeps the internal names of the base's synthesis, so the base's stages, edited by the
# rule of flow/eco.tcl, lead the checker from the patched RTL to it. The checker believes nothing in
# them. The count flops' names must match those that flow/eco.tcl gives them.
def edit(text):
    declarations = []
    logic = []
    for pair in range(PAIRS):
        unit = f"\\g_pair[{pair}].u_pair"
        read_next = register_input(text, f"{unit}.grant_read")
        write_next = register_input(text, f"{unit}.grant_write")
        merge_next = register_input(text, f"{unit}.merge_grant")
        refused_next = register_input(text, f"{unit}.refused")
        forward = register_input(text, f"{unit}.merge_from_s3")
        waiting = gate_enable(text, f"{unit}.u_merge_data_gate.u_cell")
        reset_n = f"pair_reset_n[{pair}]"

        count = f"{unit}.merge_refusals "
        net = f"eco_pair{pair}_"
        declarations.append(f"  wire [1:0] {count};")
        for bit in range(2):
            declarations.append(f"  wire \\q$g_pair[{pair}].u_pair.merge_refusals[{bit}] ;")
        for wire in ["write_taken", "merge_wins", "write_wins", "refuse", "count_up", "count_low", "count_high"]:
            declarations.append(f"  wire {net}{wire};")

        logic += [
            f"  assign {net}write_taken = {count}[1] & ~{count}[0] & ~{forward} & ~{read_next} & {waiting} & {write_next};",
            f"  assign {net}merge_wins = {merge_next} | {net}write_taken;",
            f"  assign {net}write_wins = {write_next} & ~{net}write_taken;",
            f"  assign {net}refuse = {refused_next} | {net}write_taken;",
            f"  assign {net}count_up = {reset_n} & ~{merge_next} & ~{net}write_taken;",
            f"  assign {net}count_low = {net}count_up & {waiting} & ~{count}[1] & ~{count}[0];",
            f"  assign {net}count_high = {net}count_up & {waiting} & ({count}[1] ^ {count}[0]);",
        ]
        for bit, source in enumerate(["count_low", "count_high"]):
            logic.append(f"  \\$dff  #(.CLK_POLARITY(1'h1),.WIDTH(32'd1)) {net}refusals_{bit} "
                         f"(.CLK(clk),.D({net}{source}),.Q({count}[{bit}]));")
            logic.append(f"  assign \\q$g_pair[{pair}].u_pair.merge_refusals[{bit}]  = {count}[{bit}];")

        text = rewire(text, f"{unit}.merge_grant", f"{net}merge_wins")
        text = rewire(text, f"{unit}.grant_write", f"{net}write_wins")
        text = rewire(text, f"{unit}.refused", f"{net}refuse")

    header = re.search(r"^module girvan_zc\(.*?\);\n", text, re.M | re.S)
    text = text[:header.end()] + "\n".join(declarations) + "\n" + text[header.end():]
    end = text.rindex("endmodule")
    return text[:end] + "\n".join(logic) + "\n" + text[end:]


# the metal-only layout holds each count register in a spare flop, which its ECO record names
def spare_flops(record):
    held = {}
    for line in Path(record).read_text().splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "register":
            held[words[1]] = words[2]
    if len(held) != 2 * PAIRS:
        sys.exit(f"eco_hints: {len(held)} count registers in {record}")
    return held


def main():
    source, target = Path(sys.argv[1]), Path(sys.argv[2])
    held = spare_flops(sys.argv[3]) if len(sys.argv) > 3 else {}
    target.mkdir(parents=True, exist_ok=True)
    for stage in STAGES:
        (target / stage).write_text(edit((source / stage).read_text()))
    shutil.copy(source / "hints.lec", target / "hints.lec")
    ladder = (source / "ladder.txt").read_text()
    for pair in range(PAIRS):
        for bit in range(2):
            register = f"g_pair[{pair}].u_pair.merge_refusals[{bit}]"
            instance = held.get(register, f"{register}$_DFF_P_")
            ladder += f"{register}\tkept\t{instance}\tQN\tinverted\t-\n"
    (target / "ladder.txt").write_text(ladder)


if __name__ == "__main__":
    main()
