"""Read a KLayout report of the strict antenna deck (scripts/check_antenna_strict.sh).

Prints each Ant.b item with its layer, place and the ratios that the deck attached to it, and exits 1
when there is any, or when the report is missing or holds a category or value that this script does
not know. The other antenna rules of the deck (Ant.a, Ant.c, Ant.d and Ant.f, Ant.g to Ant.i) are
counted and fail the check as well.
"""
import re
import sys
import xml.etree.ElementTree as ElementTree


# The cumulative ratio that each Ant.b and Ant.d layer is judged by, as the deck names it.
LAYER_RATIO = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
}


def main(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"FAIL  cannot read the antenna report {path}: {error}")
        return 1
    categories = [element.findtext("name") for element in root.iter("category")]
    if not any(name and name.startswith("Ant.b_") for name in categories):
        print(f"FAIL  the report {path} has no Ant.b category: the deck did not run its metal rules")
        return 1
    items = root.find("items")
    if items is None:
        print(f"FAIL  the report {path} has no item list")
        return 1
    counts = {}
    gates = {}
    for item in items.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        if not re.fullmatch(r"Ant\.[a-i](_\w+)?", category):
            print(f"FAIL  unknown category {category!r} in {path}")
            return 1
        counts[category] = counts.get(category, 0) + 1
        values = [value.text or "" for value in item.iter("value")]
        shapes = [value for value in values if re.match(r"(polygon|box|edge|path)", value)]
        ratios = dict(re.findall(r"\[#(\w+)\] float: ([-\d.e+]+)", "; ".join(values)))
        place = shapes[0] if shapes else "no shape"
        layer = category.split("_", 1)[1] if "_" in category else ""
        key = LAYER_RATIO.get(layer)
        ratio = ratios.get(key, "?") if key else "?"
        gate = gates.setdefault(place, [])
        gate.append(f"{category} {ratio}")
    for place, found in gates.items():
        shown = place if len(place) <= 100 else place[:100] + "..."
        print(f"gate at {shown}: {', '.join(found)}")
    total = sum(counts.values())
    for category, count in sorted(counts.items()):
        print(f"{category}: {count}")
    if total:
        print(f"FAIL  {total} antenna items in {path}")
        return 1
    print(f"strict antenna: pass, no item in {path}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("usage: read_antenna_report.py REPORT")
        sys.exit(1)
    sys.exit(main(sys.argv[1]))
