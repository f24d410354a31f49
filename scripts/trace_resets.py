#!/usr/bin/env python3
"""Adds trace lines to a copy of the bench and RTL, for the time steps of the resets run."""
import re
import sys
from pathlib import Path

WINDOW_PACKAGE = '''// Time window of the trace lines, from +trace_from=NS and +trace_to=NS.
package trace_window;
  real from_ns = -1.0;
  real to_ns = -1.0;

  function automatic bit on();
    return $realtime >= from_ns && $realtime <= to_ns;
  endfunction
endpackage
'''


def fail(message):
    sys.exit(f'trace_resets: {message}')


def line(tag, text, values=''):
    arguments = f', {values}' if values else ''
    return f'if (trace_window::on()) $display("%0.3f ns  {tag:<13} {text}", $realtime{arguments});'


def insert(text, pattern, build, where='after', count=None):
    """Puts a trace line before or after each line that matches, at that line's indent."""
    matches = list(re.finditer(pattern, text, re.M))
    if not matches or (count is not None and len(matches) != count):
        fail(f'{len(matches)} lines match {pattern!r}')
    for match in reversed(matches):
        indent = re.match(r'[ \t]*', match.group(0)).group(0)
        added = f'{indent}{build(match)}\n'
        if where == 'after':
            end = text.index('\n', match.end() - 1) + 1
            text = text[:end] + added + text[end:]
        else:
            text = text[:match.start()] + added + text[match.start():]
    return text


def trace_bench(path):
    text = path.read_text()

    # CLOCKS AND STIMULUS
    text = insert(text, r'^[ \t]*(clk_core|clk_smp|clk_ring) = ~\1;$',
                  lambda m: line('[tb clock]', f'{m.group(1)}=%b', m.group(1)), count=3)
    text = insert(text, r"^[ \t]*(rst_core_n|rst_smp_n|rst_ring_n|core_stopped) = 1'b([01]);$",
                  lambda m: line('[tb stimulus]', f'{m.group(1)}={m.group(2)}, blocking'))
    text = insert(text, r'^[ \t]*always @\(posedge clk_core or negedge rst_core_n\) begin\n(?=.*\n\s*core_released <= )',
                  lambda m: line('[tb model]', '@clk_core or rst_core_n reads rst_core_n=%b core_released=%b core_ack_seen=%b '
                                 'core_request=%b core_ack=%b core_sees_smp=%b smp_ack=%b before this edge',
                                 'rst_core_n, core_released, core_ack_seen, core_request, core_ack, core_sees_smp, '
                                 'smp_ack'), count=1)
    text = insert(text, r'^[ \t]*always @\(posedge clk_smp or negedge rst_smp_n\) begin\n(?=.*\n\s*smp_released <= )',
                  lambda m: line('[tb model]', '@clk_smp or rst_smp_n reads rst_smp_n=%b smp_released=%b smp_ack_seen=%b '
                                 'smp_request=%b smp_ack=%b smp_sees_core=%b core_ack=%b before this edge',
                                 'rst_smp_n, smp_released, smp_ack_seen, smp_request, smp_ack, smp_sees_core, '
                                 'core_ack'), count=1)
    text = insert(text, r"^[ \t]*smp_strobe = 1'b1;$",
                  lambda m: line('[tb driver]', 'strobe counted, smp_count=%0d before it', 'smp_count'),
                  count=1)
    text = insert(text, r'^[ \t]*if \(core_since_assert >= 1 && \(!rst_core_n \|\| core_since_release <= 2\)\) begin$',
                  lambda m: line('[tb monitor]', '@clk_core reads rst_core_n=%b core_since_assert=%0d '
                                 'core_since_release=%0d aid_ready=%b',
                                 'rst_core_n, core_since_assert, core_since_release, aid_ready'),
                  where='before', count=1)

    # WINDOW
    text = insert(text, r'^[ \t]*timeprecision 1ps;$',
                  lambda m: 'initial begin void\'($value$plusargs("trace_from=%f", trace_window::from_ns)); '
                            'void\'($value$plusargs("trace_to=%f", trace_window::to_ns)); end', count=1)
    path.write_text(text)


def trace_rtl(root):
    edits = [
        ('rtl/common/rst_sync.sv', r'^[ \t]*if \(!clear_n\) begin$',
         lambda m: line('[rtl]', '%m reads rst_in_n=%b stage1=%b stage2=%b', 'rst_in_n, stage1, stage2')),
        ('rtl/common/rst_handshake.sv', r'^[ \t]*ack_stage <= other_reset;$',
         lambda m: line('[rtl]', '%m @clk reads rst_n=%b ack_seen=%b req=%b run=%b other_reset=%b ack=%b',
                        'rst_n, ack_seen, req, run, other_reset, ack')),
        ('rtl/top/smp_front.sv', r'^[ \t]*if \(!active\) begin\n(?=\s*strobe_q <= )',
         lambda m: line('[rtl]', '%m @clk reads active=%b smp_strobe=%b pack_count=%0d',
                        'active, smp_strobe, pack_count')),
        ('rtl/top/aid_in.sv', r'^[ \t]*if \(!rst_n\) begin\n(?=\s*taken_q <= )',
         lambda m: line('[rtl]', '%m @clk reads rst_n=%b ready_q=%b', 'rst_n, ready_q')),
    ]
    for name, pattern, build in edits:
        path = root / name
        path.write_text(insert(path.read_text(), pattern, build, where='before', count=1))


def main():
    if len(sys.argv) != 2:
        fail('usage: trace_resets.py COPY_DIR')
    root = Path(sys.argv[1])
    trace_bench(root / 'tb/l2c_tb.sv')
    trace_rtl(root)
    (root / 'tb/trace_window.sv').write_text(WINDOW_PACKAGE)


if __name__ == '__main__':
    main()
