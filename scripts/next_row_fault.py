#!/usr/bin/env python3
"""Copy of the context pipeline with one planted fault for the next row monitor

Usage: next_row_fault.py IN OUT FAULT

FAULT is M3 (s4_k1_next stuck at 0), M5 (the bitmap write's next_row flag never set) or M9 (l3_k1_next without
its row compare), or one aimed at another check of the monitor: copies (row_second follows bit 2 of the write
mask), next_bits (L4's own next-row first bit taken from the second bit) or take_row (a take's row as L1 read it,
without the writes that L3 forwards). Each fault replaces text that must occur exactly once in IN, and the script
stops with an error when it does not.
"""
import sys

FAULTS = {
    'M3': [('    s4_k1_next <= l3_k1_next;\n', '    s4_k1_next <= 1\'b0;\n')],
    'M5': [('        l4_bitmap_write.next_row = 1\'b1;\n', '        l4_bitmap_write.next_row = 1\'b0;\n')],
    'M9': [('  assign l3_k1_next = s4_valid && s4_lookup && s3_lookup && s4_op.key == s3_op.key\n'
            '                      && (s3_op.body.desc.sn[9:6] & s4_row_mask) == s4_next_slot;\n',
            '  assign l3_k1_next = s4_valid && s4_lookup && s3_lookup && s4_op.key == s3_op.key;\n')],
    'copies': [('      if (bitmap5.mask[1]) begin\n', '      if (bitmap5.mask[2]) begin\n')],
    'next_bits': [('                                    : bit_of(l4_next_row_own, row_first, bitmap5, 0);\n',
                   '                                    : bit_of(l4_next_row_own, row_second, bitmap5, 1);\n')],
    'take_row': [('    s4_take <= s3_op.source == SOURCE_TAKE ? l3_row & l3_range : l3_row;\n',
                  '    s4_take <= s3_op.source == SOURCE_TAKE ? s3_row & l3_range : l3_row;\n')],
}

if len(sys.argv) != 4 or sys.argv[3] not in FAULTS:
    sys.exit('usage: next_row_fault.py IN OUT ' + '|'.join(FAULTS))
source, target, fault = sys.argv[1:4]
text = open(source).read()

for old, new in FAULTS[fault]:
    count = text.count(old)
    if count != 1:
        sys.exit(f'next_row_fault: {fault}: expected text found {count} times in {source}:\n{old}')
    text = text.replace(old, new)

open(target, 'w').write(text)
print(f'next_row_fault: {target} holds the context pipeline with fault {fault}')
