import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
RTL = os.path.join(ROOT, "rtl")
BENCH_LIST = os.path.join(ROOT, "tb", "bench.f")

FLAG_REGISTER = """  always_ff @(posedge macro_clk) begin
    if (rst) begin
      overflow <= 1'b0;
    end else if (cluster_dropped) begin
      overflow <= 1'b1;
    end else if (overflow_clear) begin
      overflow <= 1'b0;
    end
  end
"""
FLAG_CLEAR = "  assign overflow_clear = register_write & (cfg_addr_q == 9'h000);\n"
FLAG_READ = "      9'h004:  register_value = {12'd0, overflow, 1'b0, drained, active};\n"
FIFO_DROP = "  assign cluster_dropped = record_write & full;\n"


# edits of one mutant: file name under rtl/, the exact text, and what replaces it

def clear_wins():
    return [("lane.sv", FLAG_REGISTER, """  always_ff @(posedge macro_clk) begin
    if (rst) begin
      overflow <= 1'b0;
    end else if (overflow_clear) begin
      overflow <= 1'b0;
    end else if (cluster_dropped) begin
      overflow <= 1'b1;
    end
  end
""")]


def held_count():
    return [("lane_fifo.sv", FIFO_DROP, "  assign cluster_dropped = dropped_step;\n")]


def first_drop_only():
    return [("lane_fifo.sv", FIFO_DROP, "  assign cluster_dropped = record_write & full & (dropped_count == 8'd0);\n")]


# A write with lane code 7 requests every lane at once, and only lane 0 lets it clear the flag.
def broadcast_one_lane():
    return [
        ("lane.sv", "  input  logic        cfg_request,\n",
         "  input  logic        cfg_request,\n  input  logic        cfg_broadcast,\n"),
        ("lane.sv", FLAG_CLEAR, """  logic broadcast_q;

  always_ff @(posedge macro_clk) begin
    if (cfg_request) begin
      broadcast_q <= cfg_broadcast;
    end
  end

  assign overflow_clear = register_write & (cfg_addr_q == 9'h000) & ((LANE == 0) | !broadcast_q);
"""),
        ("concentrator.sv", "      .cfg_request   (cfg_request[n]),\n",
         "      .cfg_request   (cfg_request[n]),\n      .cfg_broadcast (&cfg_request),\n"),
    ]


def no_reset():
    return [("lane.sv", FLAG_REGISTER, """  always_ff @(posedge macro_clk) begin
    if (cluster_dropped) begin
      overflow <= 1'b1;
    end else if (overflow_clear) begin
      overflow <= 1'b0;
    end
  end
""")]


def read_late():
    return [("lane.sv", FLAG_READ, "      9'h004:  register_value = {12'd0, overflow_seen, 1'b0, drained, active};\n"),
            ("lane.sv", FLAG_REGISTER, FLAG_REGISTER + """
  logic overflow_seen;

  always_ff @(posedge macro_clk) begin
    overflow_seen <= overflow;
  end
""")]


def read_other_lane():
    return [("command_decoder.sv", "        lane_rdata <= cfg_rdata[lane*32 +: 32];\n",
             "        lane_rdata <= {cfg_rdata[lane*32+4 +: 28], cfg_rdata[((lane + 1) % LANES)*32 + 3], "
             "cfg_rdata[lane*32 +: 3]};\n")]


def logic_branch():
    return [("lane.sv", FLAG_REGISTER, FLAG_REGISTER.replace("posedge macro_clk", "posedge logic_clk"))]


def clear_any_write():
    return [("lane.sv", FLAG_CLEAR, "  assign overflow_clear = register_write;\n")]


def clear_on_enable():
    return [("lane.sv", FLAG_CLEAR, "  assign overflow_clear = register_write & (cfg_addr_q == 9'h000) & cfg_wdata_q[0];\n")]


# name, runs, edits, and the reason where no run can fail
MUTANTS = [
    ("clear_wins", "overflow_meet", clear_wins, None),
    ("first_drop_only", "overflow", first_drop_only, None),
    ("broadcast_one_lane", "overflow", broadcast_one_lane, None),
    ("no_reset", "overflow", no_reset, None),
    ("read_late", "overflow_meet", read_late, None),
    ("read_other_lane", "overflow", read_other_lane, None),
    ("logic_branch", "overflow", logic_branch, None),
    ("clear_any_write", "overflow", clear_any_write, None),
    ("clear_on_enable", "overflow", clear_on_enable, None),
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
        for name, runs, edits, survivor in MUTANTS:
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
            listing.write(f"{name}|{runs}|{survivor or ''}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
