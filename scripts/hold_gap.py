import collections
import statistics
import sys

est = {}
for line in open(sys.argv[1]):
    pin, slack = line.rstrip('\n').split('\t')
    est[pin] = float(slack)
classes = collections.defaultdict(list)
signed = 0
for line in open(sys.argv[2]):
    f = line.rstrip('\n').split('\t')
    if f[0] != 'slack' or f[1] != 'min' or f[2] != 'hold':
        continue
    signed += 1
    end, start, slack = f[5], f[6], float(f[4]) * 1000
    if end not in est:
        continue
    kind = 'macro' if '/' in end and 'u_macro' in end else ('scan' if end.endswith('/SI') else ('port' if '/' not in start else 'rest'))
    classes[kind].append((est[end] - slack, est[end], slack, end))
limit = float(sys.argv[3])
matched = sum(len(rows) for rows in classes.values())
if signed == 0 or matched < 0.95 * signed:
    print(f"FAIL hold_gap: {matched} of {signed} hold ends of sign-off's report estimated")
    sys.exit(1)
print(f"{'class':6s} {'ends':>6s} {'near':>5s} {'gap mean':>8s} {'p90':>6s} {'max':>6s}  (estimate minus sign-off, ps, ends under {limit:g} ps at sign-off)")
for kind, rows in sorted(classes.items()):
    near = sorted(r[0] for r in rows if r[2] < limit)
    if not near:
        continue
    p90 = near[int(0.9 * (len(near) - 1))]
    print(f"{kind:6s} {len(rows):6d} {len(near):5d} {statistics.mean(near):8.2f} {p90:6.2f} {max(near):6.2f}")
