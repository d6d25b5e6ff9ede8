#!/usr/bin/env python3
"""One verdict over the sessions of a timing check, one corner and mode each."""

import math
import pathlib
import re
import sys


def label(name):
    return re.sub(r"_(ps|pct)$", "", name).replace("_", " ")


def unit(name):
    return {"ps": " ps", "pct": " %"}.get(name.rsplit("_", 1)[-1], "")


def main():
    check, logs = sys.argv[1], sys.argv[2:]
    worst = {}
    verdicts = []
    garbled = []
    for log in logs:
        path = pathlib.Path(log)
        try:
            text = path.read_text(errors="replace")
        except OSError:
            text = ""
        verdict = re.findall(rf"^{check}: (PASS|FAIL)\b.*$", text, re.MULTILINE)
        verdicts.append((path.stem, verdict[-1] if verdict else "FAIL"))
        for name, value, worse, where in re.findall(r"^FIGURE (\S+) (\S+) (lower|higher) ?(.*)$", text, re.MULTILINE):
            try:
                number = float(value)
            except ValueError:
                number = math.nan
            # A timer writes nan or inf where it found no path, which no comparison may pass.
            if not math.isfinite(number):
                garbled.append(f"{path.stem} {name} '{value}'")
                continue
            if name not in worst or (number < worst[name][0] if worse == "lower" else number > worst[name][0]):
                worst[name] = (number, where.strip())
    missed = [session for session, verdict in verdicts if verdict != "PASS"]
    figures = "; ".join(f"{label(name)} {value:.1f}{unit(name)} ({where})" for name, (value, where) in worst.items())
    if not worst:
        figures = "no figures"
    summary = f"{len(logs) - len(missed)} of {len(logs)} sessions passed; worst {figures}"
    if missed or not logs:
        print(f"{check}: FAIL {summary}; missed or did not run: {', '.join(missed)}")
        sys.exit(1)
    if garbled:
        print(f"{check}: FAIL {summary}; figures that cannot be read: {', '.join(garbled)}")
        sys.exit(1)
    print(f"{check}: PASS {summary}")


if __name__ == "__main__":
    main()
