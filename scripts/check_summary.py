#!/usr/bin/env python3
import argparse
import re
import sys


def read_log(path, name):
    verdict, figures, status, details = None, {}, None, []
    with open(path, errors="replace") as file:
        for line in file:
            result = re.match(rf"RESULT {name} (PASS|FAIL)\s*(.*)", line)
            if result:
                verdict = result.group(1)
                figures = dict(word.split("=", 1) for word in result.group(2).split() if "=" in word)
            elif line.startswith(f"{name}:"):
                details.append(line.rstrip())
            exit_line = re.match(r"simulation exit (\d+)", line)
            if exit_line:
                status = int(exit_line.group(1))
    return verdict, figures, status, details


def main():
    parser = argparse.ArgumentParser(description="Join the results of a check's simulation logs in one CHECK line.")
    parser.add_argument("name")
    parser.add_argument("logs", nargs="+")
    parser.add_argument("--expect-fail", metavar="CASE", help="the logs come from this bad input and must fail")
    arguments = parser.parse_args()

    verdicts, views, merged, details = [], [], {}, []
    for path in arguments.logs:
        verdict, figures, status, lines = read_log(path, arguments.name)
        # A run without its own verdict crashed or stopped early, which counts as a failure but not as a catch.
        if verdict is None:
            verdict = "NONE"
            lines.append(f"{arguments.name}: {path} ended without a verdict")
        elif verdict == "PASS" and status != 0:
            verdict = "FAIL"
            lines.append(f"{arguments.name}: {path} passed its own checks but the simulation exited with {status}")
        verdicts.append(verdict)
        views.append(figures.pop("view", path))
        details.extend(lines)
        for key, value in figures.items():
            merged.setdefault(key, []).append(value)

    figures = " ".join(f"{key}={'/'.join(dict.fromkeys(values))}" for key, values in merged.items())
    passed = all(verdict == "PASS" for verdict in verdicts)

    if arguments.expect_fail:
        caught = all(verdict == "FAIL" for verdict in verdicts)
        for line in details[:5]:
            print(line)
        word = "PASS caught" if caught else "FAIL missed"
        line = f"CHECK {arguments.name}_bad {word} case={arguments.expect_fail} views={','.join(views)} {figures}"
        print(line.rstrip())
        sys.exit(0 if caught else 1)

    for line in details[:10]:
        print(line)
    print(f"CHECK {arguments.name} {'PASS' if passed else 'FAIL'} views={','.join(views)} {figures}".rstrip())
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
