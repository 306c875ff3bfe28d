import sys
name = sys.argv[2]
lens = {}
inside = False
with open(sys.argv[1]) as f:
    lines = iter(f)
    for line in lines:
        s = line.strip()
        if s == name:
            inside = True; continue
        if inside:
            if s == "(": continue
            if s == ")": break
            x0, y0, x1, y1, layer = s.split()[:5]
            w = abs(int(x1) - int(x0)); h = abs(int(y1) - int(y0))
            lens[layer] = lens.get(layer, 0) + max(w, h) / 1000.0
print(name, {k: round(v, 1) for k, v in sorted(lens.items())})
