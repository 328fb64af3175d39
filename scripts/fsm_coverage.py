#!/usr/bin/env python3
"""State-transition coverage of the BIST, TAP and control-port machines.

The method follows "An Evolutionary Methodology for Test Generation for
Peripheral Cores Via Dynamic FSM Extraction", section 3 (Proposed Approach):
the designer names the state registers, and the global states and their
transitions are extracted from the simulation trace. Each machine is also
held to the transitions that the specification's state tables allow.
"""

import argparse
import glob
import os
import re
import sys

# transitions the specification allows, by machine; names as in the plan
TAP_NEXT = {
    "TLR": ("RTI", "TLR"),
    "RTI": ("RTI", "SEL_DR"),
    "SEL_DR": ("CAP_DR", "SEL_IR"),
    "CAP_DR": ("SHIFT_DR", "EXIT1_DR"),
    "SHIFT_DR": ("SHIFT_DR", "EXIT1_DR"),
    "EXIT1_DR": ("PAUSE_DR", "UPDATE_DR"),
    "PAUSE_DR": ("PAUSE_DR", "EXIT2_DR"),
    "EXIT2_DR": ("SHIFT_DR", "UPDATE_DR"),
    "UPDATE_DR": ("RTI", "SEL_DR"),
    "SEL_IR": ("CAP_IR", "TLR"),
    "CAP_IR": ("SHIFT_IR", "EXIT1_IR"),
    "SHIFT_IR": ("SHIFT_IR", "EXIT1_IR"),
    "EXIT1_IR": ("PAUSE_IR", "UPDATE_IR"),
    "PAUSE_IR": ("PAUSE_IR", "EXIT2_IR"),
    "EXIT2_IR": ("SHIFT_IR", "UPDATE_IR"),
    "UPDATE_IR": ("RTI", "SEL_DR"),
}

MACHINES = {
    "tap_controller": {
        "title": "TAP controller (IEEE 1149.1)",
        "transitions": sorted({(state, nxt) for state, pair in TAP_NEXT.items() for nxt in pair}),
    },
    "bist_controller": {
        "title": "BIST controller",
        "transitions": [
            ("IDLE", "IDLE"), ("IDLE", "HOLD"), ("IDLE", "FINISH"),
            ("HOLD", "HOLD"), ("HOLD", "ENABLE"),
            ("ENABLE", "ENABLE"), ("ENABLE", "MARCH"),
            ("MARCH", "MARCH"), ("MARCH", "DRAIN"),
            ("DRAIN", "DRAIN"), ("DRAIN", "DISABLE"),
            ("DISABLE", "DISABLE"), ("DISABLE", "FINISH"),
            ("FINISH", "FINISH"), ("FINISH", "IDLE"),
        ],
    },
    "ctl_frontend": {
        "title": "control-port front end",
        "transitions": [
            ("WAIT_IDLE", "WAIT_IDLE"), ("WAIT_IDLE", "IDLE"),
            ("IDLE", "IDLE"), ("IDLE", "SEND"),
            ("SEND", "SEND"), ("SEND", "WAIT_DONE"),
            ("WAIT_DONE", "WAIT_DONE"), ("WAIT_DONE", "ACK"), ("WAIT_DONE", "SEND"),
            ("ACK", "ACK"), ("ACK", "IDLE"),
        ],
    },
}

# spellings of the TAP states seen in RTL, after normalization
TAP_ALIASES = {
    "TESTLOGICRESET": "TLR", "TLR": "TLR", "RESET": "TLR",
    "RUNTESTIDLE": "RTI", "RTI": "RTI", "IDLE": "RTI", "RUNIDLE": "RTI",
    "SELECTDRSCAN": "SEL_DR", "SELECTDR": "SEL_DR", "SELDR": "SEL_DR", "SELDRSCAN": "SEL_DR",
    "CAPTUREDR": "CAP_DR", "CAPDR": "CAP_DR",
    "SHIFTDR": "SHIFT_DR", "SHDR": "SHIFT_DR",
    "EXIT1DR": "EXIT1_DR", "EX1DR": "EXIT1_DR",
    "PAUSEDR": "PAUSE_DR",
    "EXIT2DR": "EXIT2_DR", "EX2DR": "EXIT2_DR",
    "UPDATEDR": "UPDATE_DR", "UPDDR": "UPDATE_DR",
    "SELECTIRSCAN": "SEL_IR", "SELECTIR": "SEL_IR", "SELIR": "SEL_IR", "SELIRSCAN": "SEL_IR",
    "CAPTUREIR": "CAP_IR", "CAPIR": "CAP_IR",
    "SHIFTIR": "SHIFT_IR", "SHIR": "SHIFT_IR",
    "EXIT1IR": "EXIT1_IR", "EX1IR": "EXIT1_IR",
    "PAUSEIR": "PAUSE_IR",
    "EXIT2IR": "EXIT2_IR", "EX2IR": "EXIT2_IR",
    "UPDATEIR": "UPDATE_IR", "UPDIR": "UPDATE_IR",
}

PREFIXES = ("STATE_", "TAP_", "ST_", "S_")


class CoverageError(Exception):
    pass


def normalize(module, name):
    text = name.upper()
    for prefix in PREFIXES:
        if text.startswith(prefix) and len(text) > len(prefix):
            text = text[len(prefix):]
    if module == "tap_controller":
        key = re.sub(r"[^A-Z0-9]", "", text)
        return TAP_ALIASES.get(key, text)
    return text


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def parse_number(text):
    text = text.strip().replace("_", "")
    match = re.fullmatch(r"(\d*)'([sS]?)([bBoOdDhH])([0-9a-fA-FxXzZ]+)", text)
    if match:
        base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(3).lower()]
        return int(match.group(4), base)
    return int(text)


def find_module(rtl_dir, module):
    for path in sorted(glob.glob(os.path.join(rtl_dir, "*.sv"))):
        text = strip_comments(open(path).read())
        match = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % module, text, re.S)
        if match:
            return path, match.group(1)
    raise CoverageError(f"no module {module} under {rtl_dir}")


def state_encoding(module, body):
    """Map each value of the register named state to its state name."""
    declared = re.search(r"^\s*(\w+)\s+state\s*;", body, re.M)
    if not declared:
        raise CoverageError(f"{module}: no register named state")
    type_name = declared.group(1)
    names = {}
    enum = re.search(r"typedef\s+enum\b[^{]*\{(.*?)\}\s*%s\s*;" % type_name, body, re.S)
    if enum:
        value = -1
        for item in enum.group(1).split(","):
            item = item.strip()
            if not item:
                continue
            if "=" in item:
                name, number = item.split("=", 1)
                value = parse_number(number)
            else:
                name = item
                value += 1
            names[value] = normalize(module, name.strip())
    else:
        for name, number in re.findall(r"localparam\b[^;=]*?\b(\w+)\s*=\s*([0-9'_a-fA-FxXhHbBdDoO]+)\s*;", body):
            try:
                names[parse_number(number)] = normalize(module, name)
            except ValueError:
                continue
    if not names:
        raise CoverageError(f"{module}: no state names found for type {type_name}")
    return names


def state_clock(module, body):
    """Clock and reset of the always block that assigns state."""
    position = body.find("state <=")
    if position < 0:
        position = body.find("state<=")
    if position < 0:
        raise CoverageError(f"{module}: no assignment to state")
    heads = list(re.finditer(r"always(?:_ff)?\s*@\s*\(\s*posedge\s+(\w+)(?:\s+or\s+(posedge|negedge)\s+(\w+))?",
                             body[:position]))
    if not heads:
        raise CoverageError(f"{module}: no clocked block around state")
    head = heads[-1]
    reset = (head.group(3), head.group(2) == "negedge") if head.group(3) else None
    return head.group(1), reset


def instances(rtl_dir, module):
    found = set()
    for path in sorted(glob.glob(os.path.join(rtl_dir, "*.sv"))):
        text = strip_comments(open(path).read())
        pattern = r"^\s*%s\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(" % module
        found.update(re.findall(pattern, text, re.M))
    if not found:
        raise CoverageError(f"module {module} is not instantiated under {rtl_dir}")
    return found


def parents(rtl_dir, module):
    """Files whose modules instantiate module, up to the top."""
    found = set()
    names = [module]
    while names:
        name = names.pop()
        for path in sorted(glob.glob(os.path.join(rtl_dir, "*.sv"))):
            text = strip_comments(open(path).read())
            if path in found or not re.search(r"^\s*%s\b" % name, text, re.M):
                continue
            owner = re.search(r"\bmodule\s+(\w+)", text)
            if owner and owner.group(1) != name:
                found.add(path)
                names.append(owner.group(1))
    return found


# VCD reading

def read_vcd(path, wanted):
    """Return {(scope, name): [(time, value)]} for the wanted (scope tail, name) pairs."""
    codes = {}
    scope = []
    changes = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                code, name = words[3], words[4]
                for tail in wanted:
                    if len(scope) >= 1 and scope[-1] == tail and name in wanted[tail]:
                        key = (".".join(scope), name)
                        codes.setdefault(code, []).append(key)
                        changes.setdefault(key, [])
            elif words[0] == "$enddefinitions":
                break
        time = 0
        for line in handle:
            if not line or line[0] in "$\n":
                continue
            head = line[0]
            if head == "#":
                time = int(line[1:])
            elif head in "01xzXZ":
                code = line[1:].strip()
                for key in codes.get(code, ()):
                    changes[key].append((time, head))
            elif head in "bB":
                value, code = line[1:].split()
                for key in codes.get(code, ()):
                    changes[key].append((time, value))
    return changes


def value_of(text):
    try:
        return int(text, 2)
    except ValueError:
        return None


def sample_at_edges(clock, signal, reset):
    """State held just before each rising clock edge outside reset."""
    samples = []
    index = 0
    current = None
    reset_index = 0
    reset_value = None
    previous_clock = None
    for time, level in clock:
        while index < len(signal) and signal[index][0] < time:
            current = signal[index][1]
            index += 1
        if reset:
            while reset_index < len(reset[0]) and reset[0][reset_index][0] < time:
                reset_value = reset[0][reset_index][1]
                reset_index += 1
        rising = level == "1" and previous_clock == "0"
        previous_clock = level
        if not rising or current is None:
            continue
        if reset and reset_value == ("0" if reset[1] else "1"):
            samples.append(None)
            continue
        samples.append(value_of(current))
    return samples


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("vcd", nargs="*", help="traces of the bench runs")
    parser.add_argument("--rtl", default="rtl", help="folder of the RTL sources")
    parser.add_argument("--tracing-config", help="write a Verilator configuration that traces only the machines")
    parser.add_argument("--min-percent", type=float, default=0.0, help="fail below this coverage per machine")
    args = parser.parse_args()

    try:
        machines = {}
        for module, spec in MACHINES.items():
            path, body = find_module(args.rtl, module)
            clock, reset = state_clock(module, body)
            machines[module] = {
                "path": path, "encoding": state_encoding(module, body), "clock": clock, "reset": reset,
                "instances": instances(args.rtl, module), "spec": spec,
            }
            unknown = {a for pair in spec["transitions"] for a in pair} - set(machines[module]["encoding"].values())
            if unknown:
                raise CoverageError(f"{module}: state register lacks {', '.join(sorted(unknown))}")
    except CoverageError as error:
        print(f"FSM COVERAGE FAIL: {error}")
        return 1

    if args.tracing_config:
        with open(args.tracing_config, "w") as handle:
            handle.write("`verilator_config\n")
            # tracing runs from the top down, so the machines' parents stay on
            keep = {info["path"] for info in machines.values()}
            for module in machines:
                for parent in parents(args.rtl, module):
                    keep.add(parent)
            for path in sorted(glob.glob(os.path.join(args.rtl, "*.sv"))):
                if path not in keep:
                    handle.write(f'tracing_off -file "{path}"\n')
            handle.write('tracing_off -file "tb/models/*"\n')
            for module in machines:
                handle.write(f'no_inline -module "{module}"\n')
        print(f"wrote {args.tracing_config}")
        return 0
    if not args.vcd:
        parser.error("give the traces")

    wanted = {}
    for info in machines.values():
        names = {"state", info["clock"]}
        if info["reset"]:
            names.add(info["reset"][0])
        for tail in info["instances"]:
            wanted.setdefault(tail, set()).update(names)

    taken = {module: set() for module in machines}
    unlisted = {module: set() for module in machines}
    global_states = set()
    global_moves = set()
    failed = False
    for path in args.vcd:
        if not os.path.exists(path):
            print(f"FSM COVERAGE FAIL: no trace {path}")
            return 1
        print(f"reading {path}")
        changes = read_vcd(path, wanted)
        events = []
        for module, info in machines.items():
            scopes = {scope for scope, name in changes if name == "state" and scope.split(".")[-1] in info["instances"]}
            if not scopes:
                print(f"FSM COVERAGE FAIL: {path} has no register state of {module}")
                return 1
            for scope in sorted(scopes):
                clock = changes.get((scope, info["clock"]))
                if not clock:
                    print(f"FSM COVERAGE FAIL: {path} has no clock {info['clock']} in {scope}")
                    return 1
                reset = None
                if info["reset"]:
                    reset = (changes.get((scope, info["reset"][0]), []), info["reset"][1])
                samples = sample_at_edges(clock, changes[(scope, "state")], reset)
                encoding = info["encoding"]
                for before, after in zip(samples, samples[1:]):
                    if before is None or after is None:
                        continue
                    move = (encoding.get(before, f"?{before}"), encoding.get(after, f"?{after}"))
                    if move in info["spec"]["transitions"]:
                        taken[module].add(move)
                    else:
                        unlisted[module].add(move)
                for time, value in changes[(scope, "state")]:
                    events.append((time, module, encoding.get(value_of(value), value)))

        # global machine: every change of any state register is a move
        events.sort()
        current = {module: None for module in machines}
        for time, module, name in events:
            before = tuple(current[m] for m in sorted(machines))
            current[module] = name
            after = tuple(current[m] for m in sorted(machines))
            if None in before:
                continue
            global_states.update((before, after))
            if before != after:
                global_moves.add((before, after))

    print()
    print(f"{'machine':32} {'taken':>6} {'possible':>9} {'coverage':>9}")
    for module, info in machines.items():
        possible = info["spec"]["transitions"]
        percent = 100.0 * len(taken[module]) / len(possible)
        print(f"{info['spec']['title']:32} {len(taken[module]):6d} {len(possible):9d} {percent:8.1f}%")
        missing = [f"{a}->{b}" for a, b in possible if (a, b) not in taken[module]]
        if missing:
            print(f"  not taken: {', '.join(missing)}")
        if unlisted[module]:
            print(f"  taken but not in the state table: {', '.join(f'{a}->{b}' for a, b in sorted(unlisted[module]))}")
        if percent < args.min_percent:
            failed = True
    print(f"global machine: {len(global_states)} states and {len(global_moves)} transitions seen")
    if failed:
        print(f"FSM COVERAGE FAIL: a machine is below {args.min_percent}%")
        return 1
    print("FSM COVERAGE DONE")
    return 0


if __name__ == "__main__":
    sys.exit(main())
