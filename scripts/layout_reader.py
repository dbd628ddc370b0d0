import re

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def statements(lines):
    words = []
    for line in lines:
        words.extend(line.split())
        if words and words[-1] == ";":
            yield words
            words = []


def read_def(path):
    """Units, die, rows and components {name: (master, x, y, orientation)} of a DEF."""
    design = {"dbu": 1000, "rows": [], "components": {}}
    section = []
    inside = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if inside:
            if words[:2] == ["END", "COMPONENTS"]:
                break
            section.append(line)
        elif words[0] == "UNITS":
            design["dbu"] = int(words[3])
        elif words[0] == "DIEAREA":
            design["die"] = tuple(int(words[i]) for i in (2, 3, 6, 7))
        elif words[0] == "ROW":
            x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
            design["rows"].append((x, y, x + count * step))
        elif words[0] == "COMPONENTS":
            inside = True
    for words in statements(section):
        if words[0] != "-":
            continue
        name = words[1].replace("\\", "")
        status = next((i for i, w in enumerate(words) if w in ("PLACED", "FIXED", "FIRM", "COVER")), None)
        if status is None:
            design["components"][name] = (words[2], None, None, None)
        else:
            design["components"][name] = (words[2], int(words[status + 2]), int(words[status + 3]),
                                          words[status + 5])
    return design


def read_lef_sizes(paths):
    """{macro: (width, height, class)} in um."""
    sizes = {}
    for path in paths:
        macro = None
        size = kind = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, size, kind = words[1], None, ""
            elif macro and words[0] == "CLASS" and not kind:
                kind = words[1]
            elif macro and words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                if size:
                    sizes[macro] = (*size, kind)
                macro = None
    return sizes
