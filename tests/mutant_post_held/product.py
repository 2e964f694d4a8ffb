#!/usr/bin/env python3
# ============================================================================
# product.py : defer unit with the mutant's own state, for the proof
# ============================================================================
# The gated registers load on their enable at the clock edge, as the clock
# gate's latch makes them do, and the store is written out as registers.
# The data word is cut to WIDTH bits; bits 30 and up only pass from the post
# register through the store to the read data, each on its own.
import pathlib
import re
import sys

defer, relation, out = sys.argv[1], sys.argv[2], sys.argv[3]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 256
text = pathlib.Path(defer).read_text()

edits = [
    ("always_ff @(posedge post_clk) begin\n    post_word <= post_data;",
     "always_ff @(posedge clk) begin\n    if (accept || scan_en) post_word <= post_data;"),
    ("always_ff @(posedge entry_clk) begin\n      entry_next",
     "always_ff @(posedge clk) if (entry_load || scan_en) begin\n      entry_next"),
    ("always_ff @(posedge word_clk) begin\n      queue[word]",
     "always_ff @(posedge clk) if (queue_write[word] || scan_en) begin\n      queue[word]"),
]
for old, new in edits:
    if text.count(old) != 1:
        raise SystemExit(f"product.py: '{old.splitlines()[0]}' is not in {defer} exactly once")
    text = text.replace(old, new)

text, gates = re.subn(r"\n\s*tpe_clock_gate u_\w+ \([^;]*\);\n", "\n", text)
text, stores = re.subn(r"\n  tpe_sram_64x256 u_store \([^;]*\);\n", """
  logic [255:0] mem [ENTRIES];

  always_ff @(posedge clk) begin
    if (sram_enable && write_post)
      mem[sram_addr] <= post_word;
    if (sram_enable && !write_post)
      release_data <= mem[sram_addr];
  end
""", text)
text, rules = re.subn(r"\n  assert property[^;]*;\n", "\n", text)
if (gates, stores, rules) != (3, 1, 1):
    raise SystemExit(f"product.py: found {gates} clock gates, {stores} stores and {rules} assertions, expected 3, 1 and 1")

end = text.rindex("endmodule")
text = text[:end] + pathlib.Path(relation).read_text() + "\nendmodule\n"
text = text.replace("[255:0]", f"[{width - 1}:0]")
pathlib.Path(out).write_text(text)
