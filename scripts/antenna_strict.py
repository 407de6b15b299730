"""Stricter antenna check of a GDS with a run-time copy of the kit's antenna deck.

The kit's deck (antenna.drc of the IHP SG13G2 KLayout rule decks) decides whether a gate's net has a protecting
diode from the net as the finished stack joins it, so a gate that only a higher metal joins to a driver or a
diode passes at every lower metal. The copy made here evaluates the diode with each metal's ratio, on the net as
it stands when that metal is made, and lets a diode (any source or drain diffusion over 0.16 um2) protect a gate
only there; the limit with a diode is then not used. The sign-off command runs the kit's own deck, not this one.

  antenna_strict.py deck KIT_DECK OUT_DECK   write the stricter copy; fails if the kit's deck has changed
  antenna_strict.py report LYRDB LOG         print the violations per rule; fails on any violation, on a report
                                             without the rule categories, or a log that read no gate polygons
"""
import re
import sys
import xml.etree.ElementTree as ET

# each edit must match exactly once in the kit's deck
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", "area(d) > 0.16 ? 0 : area(#{var})"),
    (r"^ *script_dir = .*$", None),
]


def deck(kit, out):
    text = open(kit).read()
    script_dir = kit.rsplit("/", 1)[0]
    for pattern, replacement in EDITS:
        if replacement is None:
            replacement = "script_dir = '%s'" % script_dir
        text, count = re.subn(pattern, lambda match: replacement, text, flags=re.M)
        if count != 1:
            sys.exit("antenna_strict: '%s' matched %d times in %s, expected once" % (pattern, count, kit))
    open(out, "w").write(text)
    print("antenna_strict: stricter deck written to %s" % out)


def report(lyrdb, log):
    gates = [int(n) for n in re.findall(r"gatpoly_drw has (\d+) polygons", open(log).read())]
    if not gates or gates[0] == 0:
        sys.exit("antenna_strict: %s shows no GatPoly polygons read" % log)
    root = ET.parse(lyrdb).getroot()
    categories = [c.findtext("name") for c in root.iter("category")]
    if not any(name and name.startswith("Ant.b_") for name in categories):
        sys.exit("antenna_strict: %s has no Ant.b categories" % lyrdb)
    counts = {}
    for item in root.iter("item"):
        name = (item.findtext("category") or "").strip("'")
        counts[name] = counts.get(name, 0) + 1
    print("antenna_strict: %d GatPoly polygons read, %d rule categories" % (gates[0], len(categories)))
    for name in sorted(counts):
        print("antenna_strict: %-20s %d violations" % (name, counts[name]))
    total = sum(counts.values())
    if total:
        sys.exit("antenna_strict: ANTENNA CHECK FAILED, %d violations" % total)
    print("antenna_strict: no violation")


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "deck":
        deck(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 4 and sys.argv[1] == "report":
        report(sys.argv[2], sys.argv[3])
    else:
        sys.exit(__doc__)
