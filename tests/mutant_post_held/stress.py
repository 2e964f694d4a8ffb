#!/usr/bin/env python3
# ============================================================================
# stress.py : bench copy with core resets around posts
# ============================================================================
import pathlib
import sys

CASE = '''
    task automatic case_store_reset_stress();
      begin_case("store_reset_stress");
      for (int k = 0; k < 40; k++) begin
        // Posts in flight as the reset falls, at every phase of an accept
        rel_ready_mode    = (k % 3 == 0) ? READY_RANDOM : READY_ALWAYS;
        rel_ready_percent = 40;
        for (int i = 0; i < 24; i++)
          send_post(descriptor(counter_of(i % NUM_SLICES, below(8)), (k % 2 == 0) ? 0 : 1 + below(3)), 0);
        for (int s = 0; s < NUM_SLICES; s++)
          for (int m = 0; m < 2; m++)
            complete_on(counter_of(s, below(8)), 0);
        wait_cycles(below(40));

        // Resets back to back, the second one during initialization
        if (k % 5 == 4) begin
          core_reset_pulse(4 + below(3));
          wait_cycles(2 + below(200));
        end
        core_reset_pulse(4 + below(4));

        // A reset right after the readies rise
        if (k % 7 == 6) begin
          wait_engine_up();
          wait_cycles(below(4));
          core_reset_pulse(4);
        end
        wait_engine_up();
        wait_core_ready();
        flush_stimulus();

        // Every entry of every slice taken, written and read
        rel_ready_mode = READY_ALWAYS;
        if (k % 4 == 1) begin
          for (int i = 0; i < CREDITS; i++)
            for (int s = 0; s < NUM_SLICES; s++)
              send_post(descriptor(counter_of(s, 100 + below(8)), 0), 0);
        end else begin
          for (int i = 0; i < CREDITS; i++)
            for (int s = 0; s < NUM_SLICES; s++)
              send_post(descriptor(counter_of(s, 120), 1), 0);
          wait_cycles(2000);
          for (int s = 0; s < NUM_SLICES; s++)
            complete_on(counter_of(s, 120), 0);
          wait_accepted();
          wait_cycles(200);
          for (int s = 0; s < NUM_SLICES; s++)
            complete_on(counter_of(s, 120), 0);
        end
        wait_accepted();
        drain();
        check_status_registers();
      end
      finish_checks();
      end_case();
    endtask
'''

bench, copy = sys.argv[1], sys.argv[2]
text = pathlib.Path(bench).read_text()
anchors = [
    ("    task automatic run_core_reset();", CASE + "\n    task automatic run_core_reset();"),
    ('        "core_reset":   run_core_reset();',
     '        "core_reset":   run_core_reset();\n        "store_stress": case_store_reset_stress();'),
]
for anchor, replacement in anchors:
    if text.count(anchor) != 1:
        raise SystemExit(f"stress.py: '{anchor.strip()}' is not in {bench} exactly once")
    text = text.replace(anchor, replacement)
pathlib.Path(copy).parent.mkdir(parents=True, exist_ok=True)
pathlib.Path(copy).write_text(text)
