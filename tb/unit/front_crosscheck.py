"""Compare the history words that front_tb prints with +dump against the reference model.

Usage: build the front testbench, run it with +dump into a file, then
python3 tb/unit/front_crosscheck.py FILE from the repository root.
"""
import sys
import numpy as np
sys.path.insert(0, ".")
from model.tumen_model import TumenModel, pack_taps

lines = open(sys.argv[1]).read().split('\n')
si = np.zeros(16384, dtype=np.int64)
sq = np.zeros(16384, dtype=np.int64)
subfields = []
taps = []
for line in lines:
    f = line.split()
    if not f:
        continue
    if f[0] == 'SMP':
        si[int(f[1])] = int(f[2]); sq[int(f[1])] = int(f[3])
    elif f[0] == 'SF':
        subfields.append([int(v) for v in f[1:]])
    elif f[0] == 'TAP':
        taps.append((int(f[1]), int(f[2], 16)))
model = TumenModel(num_paths=3)
expected = []
for start, awv, derot, signs, shift, clear, abort in subfields:
    model.write(0x004, derot | (4 if clear else 0))
    model.write(0x008, signs << 1)
    model.write(0x00C, shift)
    if abort >= 0:
        if abort > 640:
            # words before the abort are compared too, as a prefix of a full update
            r = TumenModel(num_paths=3)
            r.history = [list(h) for h in model.history]
            r.flags = list(model.flags)
            r.config = model.config
            r.clear_armed = model.clear_armed
            expected.append(('partial', pack_taps(r.process(si, sq, start, awv).history)))
        model.abort(awv)
        continue
    res = model.process(si, sq, start, awv)
    expected.append(('full', pack_taps(res.history)))
position = 0
errors = 0
compared = 0
for kind, words in expected:
    for w in range(64):
        if position >= len(taps):
            break
        index, word = taps[position]
        if kind == 'partial' and (index != w):
            break
        if index != w or word != words[w]:
            errors += 1
            print('mismatch', kind, w, hex(word), hex(words[w]))
        position += 1
        compared += 1
print(f'crosscheck: {len(expected)} updates, {compared} words compared, {position}/{len(taps)} used, {errors} errors')
