#!/usr/bin/env python3
# ============================================================================
# x_after_reset_netlist.py
# Four-state run of the routed netlists from reset
# ============================================================================

import argparse
import csv
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_scan_shift as netlists

netlists.CHECK = "x_after_reset"
fail = netlists.fail

# The control outputs that the RTL's four-state bench judges, but for scan_out. In the RTL it
# is a constant, while in a routed netlist it is the last flop of a chain, often a data
# register without reset, which is read only in shift.
TOP_OUTPUTS  = ["s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tkeep", "reg_ack"]
TILE_OUTPUTS = ["grad_ready", "opnd_ready", "wt_ready", "res_valid", "res_last", "res_keep"]
UNJUDGED     = "scan_out, the last flop of each chain, which is read only in shift"
BENCH_DRIVEN = {"clk", "reg_clk", "scan_clk", "rst_n", "reg_rst_n"}
SPARES_HEAD  = ["instance", "cell", "cluster", "role", "net"]

BENCH = """`timescale 1ns / 1ps

module x_after_reset_netlist_tb;

  // clocks, resets and judging as in the RTL's four-state bench
  localparam real CLK_PERIOD_NS  = 1.176;
  localparam real SLOW_PERIOD_NS = 10.0;
  localparam real RESET_NS       = 30.0;
  localparam real JUDGE_FROM_NS  = 22.0;
  localparam int  CYCLES_AFTER   = 300;

  logic clk;
  logic reg_clk;
  logic scan_clk;
  logic rst_n;
  logic reg_rst_n;
  logic tile_rst_n;

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    #(3.3);
    forever #(SLOW_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  initial begin
    scan_clk = 1'b0;
    #(1.7);
    forever #(SLOW_PERIOD_NS / 2.0) scan_clk = ~scan_clk;
  end

  initial begin
    rst_n      = 1'b0;
    reg_rst_n  = 1'b0;
    tile_rst_n = 1'b0;
    #(RESET_NS);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    @(negedge clk);
    tile_rst_n = 1'b1;
  end

  // top and one tile alone, every other input at rest
{declarations}

  bpe_top dut (
{top_connections}
  );

  bpe_tile tile (
{tile_connections}
  );

  int    samples;
  int    unknown;
  int    cycles;
  string seen [string];

  task automatic judge(string name, logic [63:0] value);
    samples++;
    if ($isunknown(value)) begin
      unknown++;
      if (!seen.exists(name)) begin
        seen[name] = "";
        $display("unknown %s = %b at %0.3f ns", name, value, $realtime);
      end
    end
  endtask

  initial begin
    samples = 0;
    unknown = 0;
    cycles  = 0;
    #(JUDGE_FROM_NS);

    while ($realtime < RESET_NS + CYCLES_AFTER * CLK_PERIOD_NS) begin
      @(negedge clk);
      cycles++;
{judged}
    end

    $display("xcheck outputs %0d", samples / cycles);
    $display("xcheck cycles %0d", cycles);
    $display("xcheck samples %0d", samples);
    $display("xcheck unknown %0d", unknown);
{named}
    $display("xcheck note not judged: {unjudged}");
    $finish;
  end

endmodule
"""


def escaped(name):
    """A netlist name as a Verilog identifier, escaped where it holds more than a plain name."""
    plain = name.replace("_", "a").replace("$", "a")
    return name if plain.isalnum() and not name[0].isdigit() else f"\\{name} "


def declaration(prefix, module, port):
    bits = module.ports[port][1]
    return f"  logic {f'[{bits[0]}:{bits[1]}] ' if bits else ''}{prefix}{port};"


def used_flops(path, top):
    """The spare flops that the change uses, from its table of used spares."""
    try:
        rows = list(csv.reader(open(path), delimiter="\t"))
    except OSError as error:
        fail(f"cannot read the used spares: {error}")
    if not rows or rows[0] != SPARES_HEAD:
        fail(f"{path} does not start with the header {', '.join(SPARES_HEAD)}")
    masters = {name: master for master, name, _ in top.instances}
    flops = []
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(SPARES_HEAD):
            fail(f"{path}:{number}: {len(row)} fields, not {len(SPARES_HEAD)}")
        if row[0] not in masters:
            fail(f"{path}:{number}: the netlist holds no {row[0]}")
        if masters[row[0]].startswith("SDF"):
            flops.append(row[0])
    if not flops:
        fail(f"{path} lists no spare flop, so the flag that the change adds cannot be judged")
    return flops


def main():
    parser = argparse.ArgumentParser(description="Runs the routed top and tile from reset in four states.")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--model", action="append", default=[], help="simulation model of a memory")
    parser.add_argument("--spares", help="the change's table of used spares, whose flops are judged too")
    parser.add_argument("--work", required=True, help="folder for the bench, file list and log")
    parser.add_argument("--simulate", required=True, help="command: FILE_LIST TOP LOG")
    args = parser.parse_args()

    modules = netlists.read_netlists([args.top_netlist, args.tile_netlist])
    for name in ("bpe_top", "bpe_tile"):
        if name not in modules:
            fail(f"no module {name} in {args.top_netlist} or {args.tile_netlist}")
    top, tile = modules["bpe_top"], modules["bpe_tile"]
    for module, ports in ((top, TOP_OUTPUTS + ["scan_out"]), (tile, TILE_OUTPUTS + ["scan_out"])):
        for port in ports:
            if module.ports.get(port, ("",))[0] != "output":
                fail(f"{module.name} has no output {port}")
    tiles = [name for master, name, _ in top.instances if master == "bpe_tile"]
    if not tiles:
        fail(f"{args.top_netlist} holds no instance of bpe_tile")

    # Inputs rest at 0, apart from the clocks and resets; outputs get wires of their own.
    declarations = [declaration("", top, port) for port in top.ports if port not in BENCH_DRIVEN]
    declarations += [declaration("alone_", tile, port) for port in tile.ports if port not in ("clk", "rst_n")]
    inputs = [port for port, (direction, _) in top.ports.items()
              if direction == "input" and port not in BENCH_DRIVEN]
    inputs += [f"alone_{port}" for port, (direction, _) in tile.ports.items()
               if direction == "input" and port not in ("clk", "rst_n")]
    declarations.append("\n  initial begin")
    declarations += [f"    {port} = '0;" for port in inputs]
    declarations.append("  end")

    top_connections = ",\n".join(f"    .{port}({port})" for port in top.ports)
    tile_bound = {"clk": "clk", "rst_n": "tile_rst_n"}
    tile_connections = ",\n".join(f"    .{port}({tile_bound.get(port, 'alone_' + port)})" for port in tile.ports)

    # each judged signal by its name in the log and its reference in the bench
    judged = [(f"bpe_top.{port}", port) for port in TOP_OUTPUTS]
    for name in tiles:
        judged += [(f"bpe_top.{name}.{port}", f"dut.{escaped(name)}.{port}") for port in TILE_OUTPUTS]
    judged += [(f"bpe_tile.{port}", f"alone_{port}") for port in TILE_OUTPUTS]
    if args.spares:
        judged += [(f"bpe_top.{flop}.QN", f"dut.{escaped(flop)}.QN") for flop in used_flops(args.spares, top)]

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    bench = work / "x_after_reset_netlist_tb.sv"
    bench.write_text(BENCH.format(
        declarations="\n".join(declarations), top_connections=top_connections, tile_connections=tile_connections,
        judged="\n".join(f'      judge("{name}", 64\'({reference}));' for name, reference in judged),
        named="\n".join(f'    $display("xcheck judged {name}");' for name, _ in judged), unjudged=UNJUDGED))
    file_list = work / "files.f"
    models = netlists.kit_models(work / "models")
    file_list.write_text("\n".join(map(str, [bench, args.top_netlist, args.tile_netlist, *args.model, *models])) + "\n")

    log = work / "sim.log"
    run = subprocess.run([*args.simulate.split(), str(file_list), "x_after_reset_netlist_tb", str(log)])
    print(f"x_after_reset netlist {args.top_netlist} with {args.tile_netlist}: {len(judged)} signals judged, log {log}")
    sys.exit(run.returncode)


if __name__ == "__main__":
    main()
