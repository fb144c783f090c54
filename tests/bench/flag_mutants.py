import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
RTL = os.path.join(ROOT, "rtl")
BENCH_LIST = os.path.join(ROOT, "tb", "bench.f")

# decoder lines of the flag
CLEAR_DECODE = "cfg_write & !cfg_sram & (cfg_addr == 9'h000)"
FLAG_KEEP = "    overflow_keep   <= ~(cfg_request & {LANES{" + CLEAR_DECODE + "}});\n"
STATUS_READ = "    status_read     <= !cfg_sram & (cfg_addr == 9'h004);\n"
FLAG_ANSWER = "    overflow_answer <= (|(overflow & lane_select)) & status_read;\n"
FLAG_NEXT = "      overflow <= cluster_dropped | (overflow & overflow_keep);\n"
FLAG_REGISTER = """  always_ff @(posedge clk) begin
    if (rst) begin
      overflow <= '0;
    end else begin
""" + FLAG_NEXT + """    end
  end
"""
ANSWER_DECLARED = "  logic             overflow_answer;\n"

# record FIFO
FIFO_DROP = "  assign cluster_dropped = record_write & full;\n"


def keep_with(decode):
    return [("command_decoder.sv", FLAG_KEEP, FLAG_KEEP.replace(CLEAR_DECODE, decode))]


# edits of one mutant: file name under rtl/, the exact text, and what replaces it

def clear_wins():
    return [("command_decoder.sv", FLAG_NEXT, "      overflow <= (cluster_dropped | overflow) & overflow_keep;\n")]


def held_count():
    return [("lane_fifo.sv", FIFO_DROP, "  assign cluster_dropped = dropped_step;\n")]


def first_drop_only():
    return [("lane_fifo.sv", FIFO_DROP, "  assign cluster_dropped = record_write & full & (dropped_count == 8'd0);\n")]


# A write with lane code 7 requests every lane, and only lane 0 takes the clear.
def broadcast_one_lane():
    return [("command_decoder.sv", FLAG_KEEP,
             "    overflow_keep   <= ~((lane_all ? LANES'(1) : cfg_request) & {LANES{" + CLEAR_DECODE + "}});\n")]


def no_reset():
    return [("command_decoder.sv", FLAG_REGISTER, """  always_ff @(posedge clk) begin
    overflow <= cluster_dropped | (overflow & overflow_keep);
  end
""")]


def read_late():
    return [
        ("command_decoder.sv", ANSWER_DECLARED, ANSWER_DECLARED + "  logic [LANES-1:0] overflow_seen;\n"),
        ("command_decoder.sv", FLAG_ANSWER,
         "    overflow_seen   <= overflow;\n"
         "    overflow_answer <= (|(overflow_seen & lane_select)) & status_read;\n"),
    ]


def read_any_lane():
    return [("command_decoder.sv", FLAG_ANSWER, "    overflow_answer <= (|overflow) & status_read;\n")]


# The flag used to sit on the lane's macro branch, and logic_branch moved it to the logic branch, whose
# clock stops while the lane is drained. The decoder's core clock is never gated, so that fault no longer
# exists. In its place the clear is taken from cfg_request directly, one edge before the registered keep.
def clear_early():
    return [
        ("command_decoder.sv", FLAG_NEXT,
         "      overflow <= cluster_dropped | (overflow & ~(cfg_request & {LANES{" + CLEAR_DECODE + "}}));\n"),
    ]


def clear_any_write():
    return keep_with("cfg_write & !cfg_sram")


def clear_on_enable():
    return keep_with(CLEAR_DECODE + " & cfg_wdata[0]")


def decode_wrong_address():
    return keep_with("cfg_write & !cfg_sram & (cfg_addr == 9'h001)")


# The decoder moves the access bus while it waits for a lane; its access_bus_held assertion sees it.
def bus_moves():
    return [("command_decoder.sv", "          pending <= pending & ~lane_done;\n",
             "          pending <= pending & ~lane_done;\n          cfg_addr <= cfg_addr ^ 9'h100;\n")]


def read_any_register():
    return [("command_decoder.sv", STATUS_READ, "    status_read     <= !cfg_sram;\n")]


# name, runs, edits, the reason where no run can fail, and for a fault that an assertion of the RTL must
# see, that assertion
MUTANTS = [
    ("clear_wins", "overflow_meet", clear_wins, None),
    ("first_drop_only", "overflow", first_drop_only, None),
    ("broadcast_one_lane", "overflow", broadcast_one_lane, None),
    ("no_reset", "overflow", no_reset, None),
    ("read_late", "overflow_meet", read_late, None),
    ("read_any_lane", "overflow", read_any_lane, None),
    ("clear_early", "overflow_meet", clear_early, None),
    ("clear_any_write", "overflow", clear_any_write, None),
    ("clear_on_enable", "overflow", clear_on_enable, None),
    ("read_any_register", "overflow", read_any_register, None),
    ("decode_wrong_address", "overflow", decode_wrong_address, None),
    ("bus_moves", "overflow", bus_moves, None, "access_bus_held"),
    ("held_count", "overflow,overflow_meet", held_count,
     "an event holds at most 128 clusters, so its dropped count never reaches 255"),
]


def main(arguments):
    if len(arguments) != 1:
        print("usage: python3 tests/bench/flag_mutants.py OUT_DIR", file=sys.stderr)
        return 2
    target = os.path.abspath(arguments[0])
    os.makedirs(target, exist_ok=True)
    with open(BENCH_LIST) as handle:
        bench_files = handle.read().splitlines()

    with open(os.path.join(target, "mutants.txt"), "w") as listing:
        for name, runs, edits, survivor, *assertion in MUTANTS:
            folder = os.path.join(target, name)
            os.makedirs(folder, exist_ok=True)
            texts = {}
            for file_name, old, new in edits():
                if file_name not in texts:
                    with open(os.path.join(RTL, file_name)) as handle:
                        texts[file_name] = handle.read()
                if texts[file_name].count(old) != 1:
                    raise RuntimeError(f"{name}: the edit no longer matches rtl/{file_name} once")
                texts[file_name] = texts[file_name].replace(old, new)
            for file_name, text in texts.items():
                with open(os.path.join(folder, file_name), "w") as handle:
                    handle.write(text)

            lines = []
            listed = os.path.relpath(folder, ROOT)
            for line in bench_files:
                base = os.path.basename(line)
                lines.append(os.path.join(listed, base) if line.startswith("rtl/") and base in texts else line)
            if sum(line.startswith(listed) for line in lines) != len(texts):
                raise RuntimeError(f"{name}: tb/bench.f does not list every edited file")
            with open(os.path.join(folder, "bench.f"), "w") as handle:
                handle.writelines(line + "\n" for line in lines)
            listing.write(f"{name}|{runs}|{survivor or ''}|{assertion[0] if assertion else ''}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
