"""Antenna markers of the strict GDS check (scripts/antenna_gds.sh)

Reads the KLayout report database that the strict copy of the kit's antenna
deck wrote, and prints one line per marked gate: the first rule that it
breaks, the cumulative ratio there, and the worst ratio over the layers.
Every category of the deck must be in the report, and every item must carry
the ratio of its rule; anything else is an error. Exit status: 0 with no
marker, 1 with markers, 2 when the report can't be read.

usage: antenna_gds.py REPORT.lyrdb [--centres CENTRES.txt] [--places PLACES.txt]
  --centres writes the marker centres, one "x y" line each (um);
  --places reads lines "x y instance master" for them, from
  scripts/antenna_gds_place.tcl.
"""
import re
import sys
import xml.etree.ElementTree as ET

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
METAL_SUM = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
             "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
             "TopMetal2": "sum_m1_tm2"}
VIA_SUM = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
           "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}
EXPECTED = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
            + [f"Ant.{r}_{m}" for m in LAYERS for r in "be"]
            + [f"Ant.{r}_{v}" for v in VIAS for r in "df"])


def fail(text):
    print(f"ANTENNA ERROR: {text}")
    sys.exit(2)


def main(argv):
    if not argv:
        fail("usage: antenna_gds.py REPORT.lyrdb [--places PLACES.txt]")
    report = argv[0]
    options = dict(zip(argv[1::2], argv[2::2]))
    if len(argv) % 2 != 1 or set(options) - {"--centres", "--places"}:
        fail("usage: antenna_gds.py REPORT.lyrdb [--centres CENTRES.txt] [--places PLACES.txt]")
    places = {}
    if "--places" in options:
        with open(options["--places"]) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) != 4:
                    fail(f"unparsed place line: {line.rstrip()}")
                places[(fields[0], fields[1])] = f"{fields[2]} ({fields[3]})"
    try:
        root = ET.parse(report).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"{report}: {error}")
    categories = [c.findtext("name") for c in root.iter("category") if c.findtext("name")]
    missing = [name for name in EXPECTED if name not in categories]
    if missing:
        fail(f"categories missing from the report: {' '.join(missing)}")

    items = root.find("items")
    if items is None:
        fail("no items section in the report")
    gates = {}
    for item in items:
        category = (item.findtext("category") or "").strip("'")
        values = [v.text or "" for v in item.iter("value")]
        polygons = [v for v in values if v.startswith("polygon: ") or v.startswith("box: ")]
        if len(polygons) != 1:
            fail(f"{category}: an item without exactly one shape")
        numbers = {}
        for value in values:
            match = re.match(r"\[#(\w+)\] float: (\S+)$", value)
            if match:
                numbers[match.group(1)] = float(match.group(2))
        kind, _, layer = category.partition("_")
        ratio = None
        if kind in ("Ant.b", "Ant.e"):
            ratio = numbers.get(METAL_SUM.get(layer, ""))
        elif kind in ("Ant.d", "Ant.f"):
            ratio = numbers.get(VIA_SUM.get(layer, ""))
        if kind in ("Ant.b", "Ant.e", "Ant.d", "Ant.f") and ratio is None:
            fail(f"{category}: no ratio in the item")
        points = [tuple(float(c) for c in p.split(","))
                  for p in re.findall(r"[-0-9.]+,[-0-9.]+", polygons[0])]
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        centre = (f"{(min(xs) + max(xs)) / 2:.3f}", f"{(min(ys) + max(ys)) / 2:.3f}")
        gate = gates.setdefault(centre, {"rules": [], "worst": 0.0})
        gate["rules"].append((category, ratio))
        if ratio is not None:
            gate["worst"] = max(gate["worst"], ratio)

    if "--centres" in options:
        with open(options["--centres"], "w") as handle:
            for centre in gates:
                handle.write(f"{centre[0]} {centre[1]}\n")
    print(f"antenna: {len(gates)} gates marked by the strict antenna rules")
    for centre, gate in sorted(gates.items(), key=lambda g: -g[1]["worst"]):
        category, ratio = gate["rules"][0]
        first = f"{category} {ratio:.1f}" if ratio is not None else category
        where = f" in {places[centre]}" if centre in places else ""
        print(f"  gate at ({centre[0]}, {centre[1]}){where}: {first}, "
              f"worst {gate['worst']:.1f}, {len(gate['rules'])} rules")
    return 1 if gates else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
