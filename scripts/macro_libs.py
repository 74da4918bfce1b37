#!/usr/bin/env python3
"""Copy an SRAM Liberty file without its power groups, for sign-off power that counts each macro at the specification's figure."""
import argparse
import re
import sys

POWER_GROUPS = {"internal_power", "leakage_power", "switching_power", "dynamic_current", "leakage_current",
                "intrinsic_parasitic", "gate_leakage", "receiver_capacitance_power"}
POWER_ATTRIBUTES = {"cell_leakage_power"}
LEFT_OVER = re.compile(r"(?<!\w)(" + "|".join(sorted(POWER_GROUPS | POWER_ATTRIBUTES)) + r")\s*[(:]")
KEPT_GROUPS = ("cell", "pin", "bus", "timing", "memory_read", "memory_write")


def fail(message):
    print(f"FAIL macro_libs: {message}")
    sys.exit(1)


def tokens(text):
    # Strings, comments and line continuations are skipped as a whole, so that a brace or a
    # semicolon inside them is never taken for structure.
    pattern = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|//[^\n]*|\\\n|[{};]|[A-Za-z_][\w.]*|\s+|.', re.S)
    position = 0
    while position < len(text):
        match = pattern.match(text, position)
        yield match.start(), match.group()
        position = match.end()


def statements(text):
    """Yield (kind, name, start, end) for each group and attribute."""
    opened = []
    statement_start = None
    first_word = None
    parens = 0
    closed_at = None
    for start, token in tokens(text):
        if token.isspace() or token.startswith(("/*", "//", "\\\n")):
            continue

        # A complex attribute may end at its closing parenthesis without a semicolon.
        if closed_at is not None and token not in ("{", ";"):
            yield "attribute", first_word, statement_start, closed_at
            statement_start = None
        closed_at = None

        if statement_start is None:
            statement_start = start
            first_word = token
        if token == "(":
            parens += 1
        elif token == ")":
            parens -= 1
            if parens < 0:
                fail("a closing parenthesis has no opening one")
            if parens == 0:
                closed_at = start + 1
        elif parens:
            continue
        elif token == "{":
            opened.append((first_word, statement_start))
            statement_start = None
        elif token == "}":
            if not opened:
                fail("a closing brace has no group")
            name, group_start = opened.pop()
            yield "group", name, group_start, start + 1
            statement_start = None
        elif token == ";":
            yield "attribute", first_word, statement_start, start + 1
            statement_start = None
    if opened or parens:
        fail(f"group {opened[-1][0] if opened else first_word} is not closed")
    if statement_start is not None and closed_at is None:
        fail(f"text after the last statement: {text[statement_start:statement_start + 40]!r}")


def line_span(text, start, end):
    # Take the whole lines of a removed statement when nothing else stands on them.
    line_start = text.rfind("\n", 0, start) + 1
    line_end = text.find("\n", end)
    line_end = len(text) if line_end < 0 else line_end + 1
    if text[line_start:start].strip() == "" and text[end:line_end].strip() == "":
        return line_start, line_end
    return start, end


def strip_power(text):
    removed = []
    for kind, name, start, end in statements(text):
        if (kind == "group" and name in POWER_GROUPS) or (kind == "attribute" and name in POWER_ATTRIBUTES):
            removed.append((start, end, name))
    # Groups are yielded when they close, so a nested power group comes before its parent.
    removed.sort()
    kept = []
    for start, end, name in removed:
        if kept and start < kept[-1][1]:
            continue
        kept.append((start, end, name))
    pieces = []
    position = 0
    for start, end, _ in kept:
        start, end = line_span(text, start, end)
        pieces.append(text[position:start])
        position = end
    pieces.append(text[position:])
    return "".join(pieces), [name for _, _, name in kept]


def census(text):
    counts = {}
    for kind, name, _, _ in statements(text):
        if kind == "group" and name in KEPT_GROUPS:
            counts[name] = counts.get(name, 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="the kit's Liberty file of one SRAM")
    parser.add_argument("copy", help="the copy to write")
    args = parser.parse_args()

    try:
        with open(args.source) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"could not run: {error}")
    if not re.match(r"\s*library\s*\(", text):
        fail(f"{args.source} does not begin with a library group")

    stripped, names = strip_power(text)
    if not names:
        fail(f"{args.source} holds no power group to remove")

    # Check the copy: no power left, and every cell, pin, bus and arc group still there.
    left = LEFT_OVER.search(stripped)
    if left:
        fail(f"the copy still holds {left.group(1)}")
    before, after = census(text), census(stripped)
    if before != after:
        fail(f"the copy lost groups: {before} against {after}")

    with open(args.copy, "w") as handle:
        handle.write(stripped)
    summary = ", ".join(f"{names.count(name)} {name}" for name in sorted(set(names)))
    print(f"{args.copy}: removed {summary}; kept {after.get('timing', 0)} timing groups")


if __name__ == "__main__":
    main()
