#!/usr/bin/env python3
"""DEF steps of the clock_fix stage (see flow/clock_fix.tcl).

scratch IN OUT FIXED NET...
                       Writes a copy of the DEF IN in which every routed net other than the
                       named ones is fixed: regular with FIXED wiring if the file FIXED names
                       it (one name a line; the file may be empty), else a special net with
                       the same shapes. The router then routes only the named nets.
ops IN OUT NET...      Writes the wiring of the named nets in the DEF IN as wire-encoder
                       operations, one a line: PATH layer, POINT x y [ext], VIA name,
                       RECT dx1 dy1 dx2 dy2, and END after each net (NET name first).
markers IN NEIGHBOURS NET...
                       Reads the router's violation report IN (detailed_route -output_drc or
                       drt::check_drc -output_file) and fails (status 3) if any violation
                       names one of the nets among its sources; prints those, and adds the
                       other nets that they name to the file NEIGHBOURS (unless '-').

A statement that this script does not know stops it with an error.
"""

import sys

# Default wire widths of the routing layers (dbu), from the technology LEF's WIDTH.
WIDTH = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32, "M8": 40, "M9": 40}


def sections(lines):
    """Indices of the SPECIALNETS and NETS sections (start line, end line)."""
    found = {}
    for index, line in enumerate(lines):
        if line.startswith("SPECIALNETS "):
            found["special_start"] = index
        elif line.startswith("END SPECIALNETS"):
            found["special_end"] = index
        elif line.startswith("NETS "):
            found["nets_start"] = index
        elif line.startswith("END NETS"):
            found["nets_end"] = index
    for key in ("special_start", "special_end", "nets_start", "nets_end"):
        if key not in found:
            raise SystemExit(f"clock_fix_def: no {key} in the DEF")
    return found


def entries(lines):
    """The entries of a section as token lists, each from '-' to ';'."""
    result = []
    current = None
    for line in lines:
        for token in line.split():
            if current is None:
                if token != "-":
                    raise SystemExit(f"clock_fix_def: entry starts with {token!r}")
                current = [token]
            elif token == ";":
                result.append(current)
                current = None
            else:
                current.append(token)
    if current is not None:
        raise SystemExit("clock_fix_def: an entry has no ';'")
    return result


def split_entry(tokens):
    """Header tokens (name, connections, attributes) and the routing statements."""
    if "ROUTED" not in tokens:
        return tokens, None
    at = tokens.index("ROUTED")
    if tokens[at - 1] != "+":
        raise SystemExit(f"clock_fix_def: ROUTED without '+' in {tokens[1]}")
    header = tokens[:at - 1]
    routing = tokens[at + 1:]
    if "+" in routing:
        raise SystemExit(f"clock_fix_def: more attributes after the routing of {tokens[1]}")
    statements = []
    current = []
    for token in routing:
        if token == "NEW":
            statements.append(current)
            current = []
        else:
            current.append(token)
    statements.append(current)
    return header, statements


def parse_statement(statement, last, net):
    """Layer, points [(x, y, ext or None)], via name or None, rect or None."""
    layer = statement[0]
    index = 1
    if index < len(statement) and statement[index] == "TAPER":
        index += 1
    points = []
    via = None
    rect = None
    while index < len(statement):
        token = statement[index]
        if token == "(":
            close = statement.index(")", index)
            values = statement[index + 1:close]
            if len(values) not in (2, 3):
                raise SystemExit(f"clock_fix_def: point {values} in {net}")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            ext = int(values[2]) if len(values) == 3 else None
            points.append((x, y, ext))
            last = (x, y)
            index = close + 1
        elif token == "RECT":
            if statement[index + 1] != "(" or statement[index + 6] != ")":
                raise SystemExit(f"clock_fix_def: RECT in {net}")
            rect = tuple(int(value) for value in statement[index + 2:index + 6])
            index += 7
        else:
            if via is not None or not points:
                raise SystemExit(f"clock_fix_def: token {token!r} in {net}")
            via = token
            index += 1
    if len(points) == 1 and via is None and rect is None:
        raise SystemExit(f"clock_fix_def: a lone point in {net}")
    if len(points) > 1 and (via is not None or rect is not None):
        raise SystemExit(f"clock_fix_def: a path with a via or rect in {net}")
    return layer, points, via, rect, last


def special_wiring(name, statements):
    """Special wiring with the shapes of the regular wiring: segments extended as regular
    wires are (half the width, or the point's own extension), vias at their points, and
    patches as rectangles."""
    paths = []
    rects = []
    last = (0, 0)
    for statement in statements:
        layer, points, via, rect, last = parse_statement(statement, last, name)
        if via is not None:
            x, y, _ = points[0]
            paths.append(f"{layer} 0 ( {x} {y} ) {via}")
            continue
        if rect is not None:
            x, y, _ = points[0]
            rects.append(f"+ RECT {layer} ( {x + rect[0]} {y + rect[1]} ) ( {x + rect[2]} {y + rect[3]} )")
            continue
        if layer not in WIDTH:
            raise SystemExit(f"clock_fix_def: no width for {layer} in {name}")
        width = WIDTH[layer]
        for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
            e1 = width // 2 if e1 is None else e1
            e2 = width // 2 if e2 is None else e2
            if y1 == y2:
                low, high = (x1, e1), (x2, e2)
                if x1 > x2:
                    low, high = high, low
                paths.append(f"{layer} {width} ( {low[0] - low[1]} {y1} ) ( {high[0] + high[1]} {y1} )")
            elif x1 == x2:
                low, high = (y1, e1), (y2, e2)
                if y1 > y2:
                    low, high = high, low
                paths.append(f"{layer} {width} ( {x1} {low[0] - low[1]} ) ( {x1} {high[0] + high[1]} )")
            else:
                raise SystemExit(f"clock_fix_def: a diagonal segment in {name}")
    text = []
    if paths:
        text.append("      + ROUTED " + paths[0])
        text.extend("      NEW " + path for path in paths[1:])
    text.extend("      " + rect for rect in rects)
    return text


def scratch(source, target, keep, fixed_names):
    """The other routed nets named in fixed_names stay regular with FIXED wiring, so that
    the router checks its full rules between them and the nets it routes: with the other
    nets special it kept clear of their wiring but missed a corner spacing rule against it.
    Every net made regular this way costs router time: with the 6,392 routed nets that reach
    into the box around the changed nets' pins made regular, each iteration ran over the
    whole die for 11 minutes, where the copy with all of them special finished in one."""
    lines = open(source).read().split("\n")
    where = sections(lines)
    special = entries(lines[where["special_start"] + 1:where["special_end"]])
    nets = entries(lines[where["nets_start"] + 1:where["nets_end"]])
    converted = []
    regular = []
    found = set()
    fixed = 0
    for tokens in nets:
        name = tokens[1]
        header, statements = split_entry(tokens)
        if name in keep:
            found.add(name)
            if statements is not None:
                raise SystemExit(f"clock_fix_def: {name} is still wired")
            regular.append(header)
            continue
        if statements is None:
            # Unrouted (its pins alone): regular already.
            if name in fixed_names:
                found.add(name)
            regular.append(header)
            continue
        if name in fixed_names:
            found.add(name)
            tokens = list(tokens)
            tokens[tokens.index("ROUTED")] = "FIXED"
            regular.append(tokens)
            fixed += 1
            continue
        # A special net takes no non-default rule.
        cleaned = []
        skip = 0
        for index, token in enumerate(header):
            if skip:
                skip -= 1
                continue
            if token == "+" and index + 1 < len(header) and header[index + 1] == "NONDEFAULTRULE":
                skip = 2
                continue
            cleaned.append(token)
        converted.append((cleaned, special_wiring(name, statements)))
    # A supply net among the neighbours is special wiring already.
    found |= {tokens[1] for tokens in special}
    missing = (set(keep) | set(fixed_names)) - found
    if missing:
        raise SystemExit(f"clock_fix_def: nets not in the DEF, or not routed: {sorted(missing)}")
    with open(target, "w") as out:
        out.write("\n".join(lines[:where["special_start"]]) + "\n")
        out.write(f"SPECIALNETS {len(special) + len(converted)} ;\n")
        for tokens in special:
            out.write("    " + " ".join(tokens) + " ;\n")
        for header, wiring in converted:
            out.write("    " + " ".join(header) + "\n" + "\n".join(wiring) + " ;\n")
        out.write("END SPECIALNETS\n")
        out.write(f"NETS {len(regular)} ;\n")
        for tokens in regular:
            out.write("    " + " ".join(tokens) + " ;\n")
        out.write("\n".join(lines[where["nets_end"]:]))
    print(f"clock_fix_def: {fixed} routed nets kept regular with fixed wiring, "
          f"{len(converted)} made special, {len(regular) - fixed} left to the router "
          f"({', '.join(sorted(keep))} among them)")


def ops(source, target, wanted):
    lines = open(source).read().split("\n")
    where = sections(lines)
    nets = entries(lines[where["nets_start"] + 1:where["nets_end"]])
    written = set()
    with open(target, "w") as out:
        for tokens in nets:
            name = tokens[1]
            if name not in wanted:
                continue
            header, statements = split_entry(tokens)
            if statements is None:
                raise SystemExit(f"clock_fix_def: {name} has no routing")
            out.write(f"NET {name}\n")
            last = (0, 0)
            for statement in statements:
                layer, points, via, rect, last = parse_statement(statement, last, name)
                out.write(f"PATH {layer}\n")
                for x, y, ext in points:
                    out.write(f"POINT {x} {y}" + ("" if ext is None else f" {ext}") + "\n")
                if via is not None:
                    out.write(f"VIA {via}\n")
                if rect is not None:
                    out.write("RECT " + " ".join(str(value) for value in rect) + "\n")
            out.write("END\n")
            written.add(name)
    missing = set(wanted) - written
    if missing:
        raise SystemExit(f"clock_fix_def: nets not in the DEF: {sorted(missing)}")
    print(f"clock_fix_def: wiring of {len(written)} nets written")


def markers(source, neighbours, wanted):
    """Violations in a router report that name one of the wanted nets; status 3 if any. The
    other nets that those violations name are added to the file neighbours (unless '-')."""
    lines = open(source).read().split("\n")
    total = 0
    named = []
    others = set()
    kind = None
    for index, line in enumerate(lines):
        text = line.strip()
        if text.startswith("violation type:"):
            total += 1
            kind = text
        elif text.startswith("srcs:"):
            if kind is None:
                raise SystemExit(f"clock_fix_def: sources without a violation at line {index + 1} of {source}")
            nets = {word[4:] for word in text.split()[1:] if word.startswith("net:")}
            if nets & wanted:
                where = lines[index + 1].strip() if index + 1 < len(lines) else ""
                named.append(f"{kind}; {text}; {where}")
                others |= nets - wanted
            kind = None
        elif text and not text.startswith(("bbox", "aggressors", "victims", "comment")):
            raise SystemExit(f"clock_fix_def: line {index + 1} of {source} not understood: {text!r}")
    for item in named:
        print(f"clock_fix_def: violation on a changed net: {item}")
    print(f"clock_fix_def: {source}: {total} violations, {len(named)} on {', '.join(sorted(wanted))}")
    if neighbours != "-" and others:
        with open(neighbours, "a") as out:
            out.write("".join(f"{name}\n" for name in sorted(others)))
        print(f"clock_fix_def: neighbours added to {neighbours}: {', '.join(sorted(others))}")
    if named:
        raise SystemExit(3)


def main():
    if len(sys.argv) >= 5 and sys.argv[1] == "markers":
        markers(sys.argv[2], sys.argv[3], set(sys.argv[4:]))
        return
    if len(sys.argv) < 5 or sys.argv[1] not in ("scratch", "ops"):
        raise SystemExit(__doc__)
    mode, source, target, names = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    if mode == "scratch":
        # The first name is the file of the nets that stay regular with fixed wiring.
        scratch(source, target, set(names[1:]), set(open(names[0]).read().split()))
    else:
        ops(source, target, set(names))


if __name__ == "__main__":
    main()
