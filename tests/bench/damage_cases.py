import os
import re
import shutil
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, "tests", "cases")


def edit(path, pattern, replacement, count=1):
    with open(path) as handle:
        text = handle.read()
    text, made = re.subn(pattern, replacement, text, flags=re.MULTILINE)
    if made != count:
        raise RuntimeError(f"{path}: {made} edits of /{pattern}/, expected {count}")
    with open(path, "w") as handle:
        handle.write(text)


def keep_lines(path, keep):
    with open(path) as handle:
        lines = handle.readlines()
    with open(path, "w") as handle:
        handle.writelines(line for index, line in enumerate(lines) if keep(index, line))


# uplink

def swapped_order(case):
    def swap(match):
        lanes = match.group(1).split()
        if lanes[0] == lanes[1]:
            raise RuntimeError("order line starts with one lane twice")
        lanes[0], lanes[1] = lanes[1], lanes[0]
        return "order " + " ".join(lanes)
    edit(os.path.join(case, "expected.txt"), r"^order (.*)$", swap)


def response_after_second_event(case):
    path = os.path.join(case, "expected.txt")
    with open(path) as handle:
        lines = handle.readlines()
    response = [line for line in lines if line.startswith("response ")]
    if len(response) != 1:
        raise RuntimeError("uplink case has no single response line")
    lines.remove(response[0])
    with open(path, "w") as handle:
        handle.writelines(lines + response)


def late_read(case):
    edit(os.path.join(case, "actions.txt"), r"^80 read ", "880 read ")


def early_release(case):
    edit(os.path.join(case, "actions.txt"), r"^952 release$", "700 release")


# broadcast

def wrong_access_drops(case):
    edit(os.path.join(case, "reads.txt"), r"^0 005 0 0003$", "0 005 0 0004")


def broadcast_between_events(case):
    edit(os.path.join(case, "actions.txt"), r"^20 write 7 001 ", "300 write 7 001 ")


# saturation

def wrong_command_errors(case):
    edit(os.path.join(case, "steps.txt"), r"^read 0 101 ffff$", "read 0 101 fffe", count=2)


# trigger_meet

def wrong_trigger_before_start(case):
    edit(os.path.join(case, "expected.txt"), r"^event 1236 ", "event 1237 ", count=4)


def wrong_load_value(case):
    edit(os.path.join(case, "actions.txt"), r" load 1234$", " load 1334", count=9)


# status_meet

def short_sweep(case, events=11):
    path = os.path.join(case, "expected.txt")
    with open(path) as handle:
        lines = handle.readlines()
    ends = [index for index, line in enumerate(lines) if line.startswith("end")]
    with open(path, "w") as handle:
        handle.writelines(lines[:ends[events - 1] + 1])

    starts = []
    with open(os.path.join(case, "strips.hex")) as handle:
        for index, line in enumerate(handle):
            if not line.startswith("//") and any(int(field, 16) >> 28 == 3 for field in line.split()):
                starts.append(index)
    cut = starts[events]
    keep_lines(os.path.join(case, "strips.hex"), lambda index, line: index < cut - 20)

    # the hold that would follow the last release goes with the events after it
    releases = []
    with open(os.path.join(case, "actions.txt")) as handle:
        for line in handle:
            if line.endswith(" release\n"):
                releases.append(int(line.split()[0]))
    last = releases[events - 2]
    keep_lines(os.path.join(case, "actions.txt"),
               lambda index, line: line.startswith("#") or int(line.split()[0]) <= last)


DAMAGES = [
    ("order", "uplink", swapped_order, "records came from lanes"),
    ("response", "uplink", response_after_second_event, "read response came after 1 events, expected after 2"),
    ("late_read", "uplink", late_read, "were not both waiting"),
    ("early_release", "uplink", early_release, "released before every lane's records could be waiting"),
    ("access_drops", "broadcast", wrong_access_drops, "address 005: data 00000003, expected 00000004"),
    ("broadcast_idle", "broadcast", broadcast_between_events, "did not meet running and idle lanes"),
    ("command_errors", "saturation", wrong_command_errors, "address 101: data 0000ffff, expected 0000fffe"),
    ("trigger", "trigger_meet", wrong_trigger_before_start, "the model gives 1234 1235 1237"),
    ("load", "trigger_meet", wrong_load_value, "0 steps show the triggers 5a00 1234 1235"),
    ("short_sweep", "status_meet", short_sweep, "status word never seen at offsets"),
]


def main(arguments):
    if len(arguments) != 1:
        print("usage: python3 tests/bench/damage_cases.py OUT_DIR", file=sys.stderr)
        return 2
    target = arguments[0]
    os.makedirs(target, exist_ok=True)
    with open(os.path.join(target, "damages.txt"), "w") as listing:
        for name, test, damage, message in DAMAGES:
            case = os.path.join(target, name, test)
            shutil.copytree(os.path.join(CASES, test), case)
            damage(case)
            listing.write(f"{name}|{test}|{message}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
