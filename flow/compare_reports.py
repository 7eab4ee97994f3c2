"""Table of sign-off figures of a revision against its start.

Reads two sign-off report.json files and prints an RST table of setup and
hold slack for every mode at SS and FF, and the main figures, with the
difference. A revision must keep every slack within 2 ps of its start's.

Usage: python3 flow/compare_reports.py START.json REVISION.json
"""
import json
import sys

MODES = ('func', 'shift', 'capture', 'mbist')
FIGURES = (
    ('placed_cells', 'cells placed', 1, '%d'),
    ('logic_cells', 'logic cells', 1, '%d'),
    ('cell_area_um2', 'cell area (um2)', 1, '%.1f'),
    ('utilisation_pct', 'utilization (%)', 1, '%.3f'),
    ('power_mw', 'power (mW)', 1, '%.2f'),
    ('leakage_power_mw', 'leakage (mW)', 1, '%.3f'),
    ('ir_drop_pct', 'IR drop, worst rail (%)', 1, '%.3f'),
    ('clock_skew_ns', 'clock skew (ps)', 1000, '%.1f'),
    ('bench_jobs_per_us', 'jobs a microsecond', 1, '%.4f'),
)

def main():
    start = json.load(open(sys.argv[1]))['figures']
    revision = json.load(open(sys.argv[2]))['figures']
    rows = []
    worst_loss = 0.0
    for kind in ('setup', 'hold'):
        for mode in MODES:
            for corner in ('SS', 'FF'):
                key = '%s_slack_%s_%s_ns' % (kind, mode, corner)
                if key not in start or key not in revision:
                    raise SystemExit('compare_reports: %s is missing' % key)
                before = start[key] * 1000
                after = revision[key] * 1000
                worst_loss = max(worst_loss, before - after)
                rows.append(('%s %s %s (ps)' % (kind, mode, corner), '%.1f' % before, '%.1f' % after,
                             '%+.1f' % (after - before)))
    for key, label, scale, form in FIGURES:
        if key in start and key in revision:
            rows.append((label, form % (start[key] * scale), form % (revision[key] * scale),
                         ('%+' + form[1:]) % ((revision[key] - start[key]) * scale)))
    widths = [max(len(row[column]) for row in rows + [('figure', 'start', 'revision', 'change')])
              for column in range(4)]
    rule = '  '.join('=' * width for width in widths)
    print(rule)
    print('  '.join(text.ljust(width) for text, width in zip(('figure', 'start', 'revision', 'change'), widths)))
    print(rule)
    for row in rows:
        print('  '.join(text.ljust(width) for text, width in zip(row, widths)))
    print(rule)
    print()
    print('largest slack loss %.1f ps (allowed 2.0 ps)' % worst_loss)
    return 0 if worst_loss <= 2.0 else 1


if __name__ == '__main__':
    sys.exit(main())
