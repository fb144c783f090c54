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
FLAG_CLEAR = "  assign overflow_clear = cfg_stage[0] & cfg_control_write;\n"
FLAG_READ = "  assign cfg_overflow   = cfg_stage[2] & overflow;\n"
CONTROL_WRITE = "    cfg_control_write <= cfg_write & !cfg_sram & (cfg_addr == 9'h000);\n"
STATUS_READ = "    status_read       <= !cfg_sram & (cfg_addr == 9'h004);\n"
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

  assign overflow_clear = cfg_stage[0] & cfg_control_write & ((LANE == 0) | !broadcast_q);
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
    return [("lane.sv", FLAG_READ, """  logic overflow_seen;

  always_ff @(posedge macro_clk) begin
    overflow_seen <= overflow;
  end

  assign cfg_overflow   = cfg_stage[2] & overflow_seen;
""")]


# Every lane's flag joins the answer, not only the flag of the lane read.
def read_any_lane():
    return [("lane.sv", FLAG_READ, "  assign cfg_overflow   = overflow;\n")]


def logic_branch():
    return [("lane.sv", FLAG_REGISTER, FLAG_REGISTER.replace("posedge macro_clk", "posedge logic_clk"))]


def clear_any_write():
    return [("command_decoder.sv", CONTROL_WRITE, "    cfg_control_write <= cfg_write & !cfg_sram;\n")]


def clear_on_enable():
    return [("lane.sv", FLAG_CLEAR, "  assign overflow_clear = cfg_stage[0] & cfg_control_write & cfg_wdata_q[0];\n")]


# The registered decode takes a write to HIT_THRESHOLD (address 1) for a CONTROL write; the lane's
# control_write_latched assertion sees the two decodes differ at stage 0.
def decode_wrong_address():
    return [("command_decoder.sv", CONTROL_WRITE, "    cfg_control_write <= cfg_write & !cfg_sram & (cfg_addr == 9'h001);\n")]


# The decoder moves the access bus while it waits for a lane; its access_bus_held assertion sees it.
def bus_moves():
    return [("command_decoder.sv", "          pending <= pending & ~lane_done;\n",
             "          pending <= pending & ~lane_done;\n          cfg_addr <= cfg_addr ^ 9'h100;\n")]


def read_any_register():
    return [("command_decoder.sv", STATUS_READ, "    status_read       <= !cfg_sram;\n")]


# name, runs, edits, the reason where no run can fail, and for a fault that only an assertion of the RTL
# sees (the bench passes), that assertion
MUTANTS = [
    ("clear_wins", "overflow_meet", clear_wins, None),
    ("first_drop_only", "overflow", first_drop_only, None),
    ("broadcast_one_lane", "overflow", broadcast_one_lane, None),
    ("no_reset", "overflow", no_reset, None),
    ("read_late", "overflow_meet", read_late, None),
    ("read_any_lane", "overflow", read_any_lane, None),
    ("logic_branch", "overflow", logic_branch, None),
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
