#!/usr/bin/env python3
import pathlib
import shutil
import sys

# each fault replaces one text of the patched RTL, which must occur exactly once
FAULTS = {
    "bit_ignored": [
        ("instance_cache.sv",
         "assign found_valid = (found_state == VALID) & !cache_disable;",
         "assign found_valid = (found_state == VALID);"),
        ("instance_cache.sv",
         "assign found_pending = (found_state == PENDING) & !cache_disable;",
         "assign found_pending = (found_state == PENDING);"),
        ("instance_cache.sv",
         "assign found_replaceable = (found_state == VALID) & cache_disable & !found_readers;",
         "assign found_replaceable = 1'b0;"),
    ],
    "valid_hits": [
        ("instance_cache.sv",
         "assign found_valid = (found_state == VALID) & !cache_disable;",
         "assign found_valid = (found_state == VALID);"),
        ("instance_cache.sv",
         "assign found_replaceable = (found_state == VALID) & cache_disable & !found_readers;",
         "assign found_replaceable = 1'b0;"),
    ],
    "pending_attaches": [
        ("instance_cache.sv",
         "assign found_pending = (found_state == PENDING) & !cache_disable;",
         "assign found_pending = (found_state == PENDING);"),
    ],
    "hit_counted": [
        ("instance_cache.sv",
         "hit_event <= lookup_valid & hit;",
         "hit_event <= lookup_valid & (found_state == VALID) & tag_match;"),
        ("instance_cache.sv",
         "miss_event <= lookup_valid & !hit;",
         "miss_event <= lookup_valid & !((found_state == VALID) & tag_match);"),
    ],
    "cleared_by_apb_reset": [
        ("apb_registers.sv",
         "    if (reset) begin\n      cache_disable <= 1'b0;",
         "    if (reset | apb_reset) begin\n      cache_disable <= 1'b0;"),
    ],
    "write_ignored": [
        ("apb_registers.sv",
         "assign write_control = perform & held_write & (held_select == CONTROL);",
         "assign write_control = 1'b0;"),
    ],
    "kept_by_core_reset": [
        ("apb_registers.sv",
         "    if (reset) begin\n      cache_disable <= 1'b0;\n    end else if (write_control) begin",
         "    if (write_control) begin"),
    ],
    "late_bit": [
        ("instance_cache.sv",
         "assign found_valid = (found_state == VALID) & !cache_disable;",
         "logic [39:0] cache_disable_late;\n"
         "  always_ff @(posedge clk) cache_disable_late <= {cache_disable_late[38:0], cache_disable};\n"
         "  assign found_valid = (found_state == VALID) & !cache_disable_late[39];"),
        ("instance_cache.sv",
         "assign found_pending = (found_state == PENDING) & !cache_disable;",
         "assign found_pending = (found_state == PENDING) & !cache_disable_late[39];"),
        ("instance_cache.sv",
         "assign found_replaceable = (found_state == VALID) & cache_disable & !found_readers;",
         "assign found_replaceable = (found_state == VALID) & cache_disable_late[39] & !found_readers;"),
    ],
    "fill_released_by_bit": [
        ("instance_cache.sv",
         "assign found_replaceable = (found_state == VALID) & cache_disable & !found_readers;",
         "assign found_replaceable = (found_state == VALID) & cache_disable & !found_readers;\n"
         "  logic cache_disable_last;\n"
         "  always_ff @(posedge clk) cache_disable_last <= cache_disable;"),
        ("instance_cache.sv",
         "assign woken[slot] = (state == WAIT_FILL) & on_beat_line[slot] & beat_completes;",
         "assign woken[slot] = (state == WAIT_FILL) & ((on_beat_line[slot] & beat_completes) | (cache_disable != cache_disable_last));"),
    ],
    "lock_released_by_bit": [
        ("instance_cache.sv",
         "assign found_replaceable = (found_state == VALID) & cache_disable & !found_readers;",
         "assign found_replaceable = (found_state == VALID) & cache_disable & !found_readers;\n"
         "  logic cache_disable_last;\n"
         "  always_ff @(posedge clk) cache_disable_last <= cache_disable;"),
        ("instance_cache.sv",
         "end else if (on_issue_line[slot] & issue_unlocks) begin\n          eligible[slot] <= 1'b1;",
         "end else if ((on_issue_line[slot] & issue_unlocks) | (cache_disable != cache_disable_last)) begin\n          eligible[slot] <= 1'b1;"),
    ],
    "eager_read_copy": [
        ("apb_registers.sv",
         "    held_wdata <= apb_pwdata;\n  end\n",
         "    held_wdata <= apb_pwdata;\n  end\n\n"
         "  logic control_copy;\n"
         "  always_ff @(posedge pclk) begin\n"
         "    if (core_in_reset) begin\n"
         "      control_copy <= 1'b0;\n"
         "    end else if (apb_psel & !apb_penable & apb_pwrite & (select == CONTROL)) begin\n"
         "      control_copy <= apb_pwdata[0];\n"
         "    end\n"
         "  end\n"),
        ("apb_registers.sv",
         "CONTROL: read_value = {31'd0, cache_disable};",
         "CONTROL: read_value = {31'd0, control_copy};"),
    ],
    "replaced_with_readers": [
        ("instance_cache.sv",
         "assign found_replaceable = (found_state == VALID) & cache_disable & !found_readers;",
         "assign found_replaceable = (found_state == VALID) & cache_disable;"),
    ],
}


def main():
    if sys.argv[1:] == ["list"]:
        print(" ".join(FAULTS))
        return
    name, source, target = sys.argv[1:]
    source = pathlib.Path(source)
    target = pathlib.Path(target)
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(source, target)
    for file_name, old, new in FAULTS[name]:
        path = target / file_name
        text = path.read_text()
        if text.count(old) != 1:
            sys.exit(f"bench fault {name}: {file_name} holds {text.count(old)} copies of {old!r}")
        path.write_text(text.replace(old, new))


if __name__ == "__main__":
    main()
