#!/usr/bin/env python3
"""Missed load planted in a copy of the RTL"""

import argparse
import json
import os
import re
import shutil
import sys


def say(text):
    print("check-gating-fault: " + text, flush=True)


def fail(text):
    say("FAIL, " + text)
    sys.exit(1)


def closing(text, start):
    """Index of the parenthesis that closes the one at start"""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    fail("no closing parenthesis after offset %d" % start)


def terms(expression):
    """Top-level terms of an OR"""
    found, depth, current = [], 0, ""
    index = 0
    while index < len(expression):
        character = expression[index]
        depth += {"(": 1, ")": -1}.get(character, 0)
        if depth == 0 and character == "|":
            found.append(current)
            current = ""
            index += 2 if expression[index:index + 2] == "||" else 1
            continue
        current += character
        index += 1
    return found + [current]


def main():
    parser = argparse.ArgumentParser(description="Copy the RTL and drop one term of a gate's enable.")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--root", default=".")
    parser.add_argument("--out", required=True)
    parser.add_argument("--file", required=True, help="RTL file, as the design description names it")
    parser.add_argument("--gate", help="clock_gate instance whose enable loses the term")
    parser.add_argument("--signal", help="signal whose assignment loses the term")
    parser.add_argument("--drop", required=True, help="term to drop")
    arguments = parser.parse_args()
    if bool(arguments.gate) == bool(arguments.signal):
        fail("give exactly one of --gate and --signal")

    # Copy the design description and its files
    design = json.load(open(os.path.join(arguments.root, arguments.design)))
    if arguments.file not in design["files"]:
        fail("%s is not a file of %s" % (arguments.file, arguments.design))
    shutil.rmtree(arguments.out, ignore_errors=True)
    for path in design["files"]:
        os.makedirs(os.path.dirname(os.path.join(arguments.out, path)), exist_ok=True)
        shutil.copyfile(os.path.join(arguments.root, path), os.path.join(arguments.out, path))
    json.dump(design, open(os.path.join(arguments.out, "design.json"), "w"), indent=2)

    # Find the expression
    path = os.path.join(arguments.out, arguments.file)
    text = open(path).read()
    if arguments.gate:
        found = list(re.finditer(r"\bclock_gate\s+%s\s*\(" % re.escape(arguments.gate), text))
        if len(found) != 1:
            fail("%d instances %s in %s" % (len(found), arguments.gate, arguments.file))
        end = closing(text, found[0].end() - 1)
        pin = re.compile(r"\.enable\s*\(").search(text, found[0].end(), end)
        if not pin:
            fail("%s has no enable pin in %s" % (arguments.gate, arguments.file))
        start, stop = pin.end(), closing(text, pin.end() - 1)
        where = "the enable of %s" % arguments.gate
    else:
        found = list(re.finditer(r"\bassign\s+%s\s*=" % re.escape(arguments.signal), text))
        if len(found) != 1:
            fail("%d assignments of %s in %s" % (len(found), arguments.signal, arguments.file))
        start, stop = found[0].end(), text.index(";", found[0].end())
        where = "the assignment of %s" % arguments.signal

    # Drop the term
    expression = text[start:stop]
    parts = terms(expression)
    normal = lambda value: re.sub(r"\s+", "", value)
    kept = [part for part in parts if normal(part) != normal(arguments.drop)]
    if len(kept) != len(parts) - 1 or not kept:
        fail("%s in %s is %s, which has no single term %s" % (where, arguments.file, " ".join(expression.split()),
                                                              arguments.drop))
    changed = " | ".join(part.strip() for part in kept)
    open(path, "w").write(text[:start] + changed + text[stop:])
    say("dropped %s from %s in %s: %s becomes %s" % (arguments.drop, where, arguments.file,
                                                      " ".join(expression.split()), changed))


if __name__ == "__main__":
    main()
