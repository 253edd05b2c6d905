"""Hold a level's timing views in corner order: every delay of the fast view below the typical one's, and the
typical one's below the slow one's.

A view written with several corners loaded takes the slow corner's clock-to-output into the fast view, which hides
hold misses at the next level up. That fault shows here as a fast delay equal to or above a slower corner's.
"""
import argparse
import re
import sys

ORDER = ("fast", "typical", "slow")
DELAY_TABLES = ("cell_rise", "cell_fall")
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def parse(path):
    """Return {(pin, related_pin, timing_type, table): [values]} of every delay table in the view."""
    words = tokens(open(path).read())
    arcs = {}
    stack = []  # (group, name, attributes)
    index = 0
    while index < len(words):
        word = words[index]
        if word == "}":
            if not stack:
                raise SystemExit(f"{path}: unbalanced braces at token {index}")
            group, name, attributes = stack.pop()
            if group in DELAY_TABLES:
                timing = stack[-1] if stack else None
                pin = next((entry for entry in reversed(stack) if entry[0] == "pin"), None)
                if timing is None or timing[0] != "timing" or pin is None:
                    raise SystemExit(f"{path}: delay table {group} outside a pin's timing group")
                if "values" not in attributes:
                    raise SystemExit(f"{path}: delay table {group} of pin {pin[1]} has no values")
                key = (pin[1], timing[2].get("related_pin", "?"), timing[2].get("timing_type", "combinational"), group)
                arcs.setdefault(key, []).append(attributes["values"])
            index += 1
            continue
        following = words[index + 1] if index + 1 < len(words) else ""
        if following == ":":
            value = words[index + 2].strip('"')
            if stack:
                stack[-1][2][word] = value
            index += 3
            if index < len(words) and words[index] == ";":
                index += 1
            continue
        if following == "(":
            close = words.index(")", index + 2)
            arguments = [item for item in words[index + 2:close] if item != ","]
            after = words[close + 1] if close + 1 < len(words) else ""
            if after == "{":
                name = arguments[0].strip('"') if arguments else ""
                stack.append((word, name, {}))
                index = close + 2
                continue
            if stack and word == "values":
                numbers = []
                for item in arguments:
                    numbers += [float(number) for number in item.strip('"').replace(",", " ").split()]
                stack[-1][2]["values"] = numbers
            index = close + 1
            if index < len(words) and words[index] == ";":
                index += 1
            continue
        if word == ";":
            index += 1
            continue
        raise SystemExit(f"{path}: line not understood near token {index}: {' '.join(words[index:index + 6])}")
    if stack:
        raise SystemExit(f"{path}: unclosed group {stack[-1][0]}")
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", action="append", required=True, metavar="CORNER=LIB",
                        help="one timing view for each of the fast, typical and slow corners")
    parser.add_argument("--level", required=True)
    options = parser.parse_args()
    views = {}
    for entry in options.view:
        corner, _, path = entry.partition("=")
        if corner not in ORDER or not path:
            raise SystemExit(f"--view {entry}: expected CORNER=LIB with CORNER one of {', '.join(ORDER)}")
        views[corner] = parse(path)
    missing = [corner for corner in ORDER if corner not in views]
    if missing:
        raise SystemExit(f"no view for {', '.join(missing)}")

    failures = []
    compared = 0
    ratios = []
    keys = set(views["fast"]) | set(views["typical"]) | set(views["slow"])
    for key in sorted(keys):
        tables = {corner: views[corner].get(key) for corner in ORDER}
        absent = [corner for corner in ORDER if tables[corner] is None]
        if absent:
            failures.append(f"{'/'.join(key)}: no arc in the {', '.join(absent)} view")
            continue
        # Each corner's view has its own table templates, so entries are not compared one by one: the least
        # delay of the arc (its shortest transition and least load) stands for it.
        least = {corner: min(min(values) for values in tables[corner]) for corner in ORDER}
        compared += 1
        if least["slow"] > 0:
            ratios.append((least["fast"] / least["slow"], "/".join(key)))
        if not least["fast"] < least["typical"] < least["slow"]:
            failures.append(f"{'/'.join(key)}: least delay fast {least['fast']:g}, typical {least['typical']:g}, "
                            f"slow {least['slow']:g}")
    arcs = len(keys)
    print(f"level {options.level}: {compared} of {arcs} delay arcs compared across {', '.join(ORDER)}")
    if ratios:
        ratio, name = max(ratios)
        print(f"highest fast/slow ratio of least delays: {ratio:.3f} ({name})")
    if arcs == 0:
        failures.append("no delay arcs in the views")
    for line in failures[:20]:
        print(f"out of order: {line}")
    if len(failures) > 20:
        print(f"and {len(failures) - 20} more")
    if failures:
        print(f"VIEWS FAILED: {len(failures)} arcs or entries out of corner order")
        return 1
    print("VIEWS PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
