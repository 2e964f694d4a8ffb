#!/usr/bin/env python3
# ============================================================================
# lockstep.py : original and mutated defer unit side by side
# ============================================================================
import argparse
import pathlib
import re

MUTATIONS = {
    "post_held": ("      post_held  <= 1'b0;", "      post_held  <= 1'b1;"),
    "landing":   ("      landing <= 1'b0;",    "      landing <= 1'b1;"),
}

parser = argparse.ArgumentParser()
parser.add_argument("defer")
parser.add_argument("out")
parser.add_argument("--mutation", choices=sorted(MUTATIONS), default="post_held")
args = parser.parse_args()

source = pathlib.Path(args.defer).read_text()
out = pathlib.Path(args.out)
out.mkdir(parents=True, exist_ok=True)

# Mutated copy
old, new = MUTATIONS[args.mutation]
if source.count(old) != 1:
    raise SystemExit(f"lockstep.py: '{old.strip()}' is not in {args.defer} exactly once")
mutant = source.replace(old, new)
(out / "defer_original.sv").write_text(source.replace("module tpe_slice_defer", "module tpe_slice_defer_original", 1))
(out / "defer_mutant.sv").write_text(mutant.replace("module tpe_slice_defer", "module tpe_slice_defer_mutant", 1))

header = source[source.index("("):source.index(");")]
ports = re.findall(r"(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)", header)
outputs = [(width, name) for direction, width, name in ports if direction == "output"]
if not outputs:
    raise SystemExit("lockstep.py: no outputs found in the port list")

declarations = "\n".join(f"  {direction} logic {width} {name}".rstrip() for direction, width, name in ports)
original_wires = "\n".join(f"  logic {width} original_{name};" for width, name in outputs)
connections = ",\n".join([f"    .{name} ({name})" for direction, width, name in ports if direction == "input"]
                         + [f"    .{name} (original_{name})" for width, name in outputs])
compares = "\n".join(
    f"    if ({name} !== original_{name}) begin\n"
    f"      mismatches++;\n"
    f"      if (mismatches <= 10)\n"
    f"        $display(\"LOCKSTEP %m: {name} differs at %0t\", $time);\n"
    f"    end" for width, name in outputs)

wrapper = f"""// ============================================================================
// tpe_slice_defer.sv : mutant driving the slice, original in lockstep
// ============================================================================
module tpe_slice_defer
  import tpe_pkg::*;
(
{declarations.replace(chr(10), ',' + chr(10))}
);

{original_wires}

  tpe_slice_defer_mutant u_mutant (.*);

  tpe_slice_defer_original u_original (
{connections}
  );

  // Tallies
  int mismatches;
  int extra_writes;
  int differ_cycles;
  int differ_spans;
  int differing_reads;
  int releases;
  int rule_breaks;
  bit differ_before;

  always @(negedge clk) begin
    bit         differ;
    bit         listed;
    logic [6:0] queued;

    // Store words that the mutant changed
    differ = 1'b0;
    for (int e = 0; e < 64; e++)
      if (u_mutant.u_store.u_macro.mem[e] !== u_original.u_store.u_macro.mem[e]) begin
        differ = 1'b1;
        if (u_mutant.queue_pop && u_mutant.queue_head == 6'(e))
          differing_reads++;
      end
    if (differ)
      differ_cycles++;
    if (differ && !differ_before)
      differ_spans++;
    differ_before = differ;
    if (u_mutant.write_post && !u_original.write_post)
      extra_writes++;

    // Rules the argument rests on: a release names a taken entry that is
    // not queued yet, a read takes an entry in use and never the held
    // post's entry
    if (rst_n === 1'b1 && release_valid === 1'b1) begin
      releases++;
      queued = u_original.queue_write_ptr - u_original.queue_read_ptr;
      listed = 1'b0;
      for (int i = 0; i < 64; i++)
        if (7'(i) < queued && u_original.queue[6'(u_original.queue_read_ptr + 7'(i))] == release_entry)
          listed = 1'b1;
      if (u_original.free[release_entry] || listed || queued >= 7'd64)
        rule_breaks++;
    end
    if (rst_n === 1'b1 && u_original.queue_pop && u_original.post_held
        && u_original.post_slot_entry == u_original.queue_head)
      rule_breaks++;
    if (rst_n === 1'b1 && u_original.queue_pop && u_original.free[u_original.queue_head])
      rule_breaks++;

    // Outputs
{compares}
  end

  final
    $display("LOCKSTEP %m mismatches=%0d extra_writes=%0d differ_cycles=%0d differ_spans=%0d differing_reads=%0d releases=%0d rule_breaks=%0d",
             mismatches, extra_writes, differ_cycles, differ_spans, differing_reads, releases, rule_breaks);

endmodule
"""
(out / "tpe_slice_defer.sv").write_text(wrapper)
