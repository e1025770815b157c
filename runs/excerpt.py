# ============================================================================
# excerpt.py : short excerpt of a sign-off run for runs/excerpts
# ============================================================================
# python3 runs/excerpt.py LOG OUT_DIR HEADER: the check lines and the verdict
# of the signoff log, its fail lines without their pending notes, and the
# worst paths of the timing reports in OUT_DIR (setup at slow, hold at fast
# and at slow in func and in shift).
import re, sys, glob, os
log, sodir, header = sys.argv[1], sys.argv[2], sys.argv[3]
out = [header, ""]
lines = open(log).read().splitlines()
for l in lines:
    if re.match(r"^(PASS|OPEN|FAIL|N/A) ", l) or l.startswith("SIGNOFF "):
        out.append(l)
out.append("")
for l in lines:
    m = re.match(r"^\s+fail (.*)$", l)
    if m:
        out.append("        fail " + re.sub(r" \[open: .*$", "", m.group(1)))
out.append("")
out.append("worst paths (timing/MODE/CORNER/setup.rpt and hold.rpt)")
def paths(f):
    txt = open(f).read()
    res = []
    for blk in txt.split("Startpoint: ")[1:]:
        sp = blk.split()[0]
        ep = re.search(r"Endpoint: (\S+)", blk).group(1)
        sl = re.search(r"(-?[\d.]+)\s+slack", blk)
        if sl: res.append((float(sl.group(1)), sp, ep))
    return sorted(res)
for mode, corner, kind, n in [("func","slow_1p08V_125C","setup",3),("func","fast_1p32V_m40C","hold",2),("func","slow_1p08V_125C","hold",1),("shift","fast_1p32V_m40C","hold",1),("shift","slow_1p08V_125C","hold",1)]:
    f = os.path.join(sodir, "timing", mode, corner, kind + ".rpt")
    for s, sp, ep in paths(f)[:n]:
        out.append(f"{mode} {corner} {kind} {s:+.4f} {sp} -> {ep}")
out.insert(1, "(written by runs/excerpt.py from the run's log and timing reports)")
print("\n".join(out))
