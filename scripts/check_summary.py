#!/usr/bin/env python3
import argparse
import re
import sys


def read_log(path, name):
    verdict, figures, status, details = None, {}, None, []
    assertions, first_step = [], None
    with open(path, errors="replace") as file:
        for line in file:
            result = re.match(rf"RESULT {name} (PASS|FAIL)\s*(.*)", line)
            if result:
                verdict = result.group(1)
                figures = dict(word.split("=", 1) for word in result.group(2).split() if "=" in word)
            elif line.startswith(f"{name}:"):
                details.append(line.rstrip())
            elif line.startswith(f"STEP {name} ") and first_step is None:
                first_step = len(assertions)
            failed = re.match(r"simulation assertion failed at (\S+) time (\S+)", line)
            if failed:
                assertions.append((failed.group(1), failed.group(2)))
            exit_line = re.match(r"simulation exit (\d+)", line)
            if exit_line:
                status = int(exit_line.group(1))
    # Assertion failures that came before the bench's first step, the assertion of a reset.
    early = len(assertions) if first_step is None else first_step
    return verdict, figures, status, details, assertions, early


def patched_files(case):
    with open(case) as file:
        return [line.split()[1].split("/", 1)[1] for line in file if line.startswith("+++ ")]


def assertion_places(logs, files, text):
    places = set()
    for path in logs:
        with open(path, errors="replace") as file:
            for line in file:
                failed = re.match(r"simulation assertion failed at (\S+):(\d+) ", line)
                if not failed or not failed.group(1).endswith(tuple(files)):
                    continue
                try:
                    with open(failed.group(1)) as source:
                        lines = source.read().splitlines()
                except OSError:
                    continue
                # The simulator names the line where the assertion statement starts.
                number = int(failed.group(2))
                statement = ""
                for source_line in lines[number - 1:]:
                    statement += " " + source_line.strip()
                    if ";" in source_line:
                        break
                if text in statement:
                    places.add(f"{failed.group(1)}:{number}")
    return places


def main():
    parser = argparse.ArgumentParser(description="Join the results of a check's simulation logs in one CHECK line.")
    parser.add_argument("name")
    parser.add_argument("logs", nargs="+")
    parser.add_argument("--expect-fail", metavar="CASE", help="the logs come from this bad input and must fail")
    parser.add_argument("--expect-assertion", metavar="CASE",
                        help="the logs come from this bad input, and an assertion in a file that it patches must "
                             "fail after the first reset, with none failing before it")
    parser.add_argument("--assertion-line", metavar="TEXT",
                        help="with --expect-assertion: the failed assertion must be the one in a patched file "
                             "whose statement holds TEXT")
    arguments = parser.parse_args()

    verdicts, views, merged, details = [], [], {}, []
    assertion_runs = []
    for path in arguments.logs:
        verdict, figures, status, lines, assertions, early = read_log(path, arguments.name)
        # A run without its own verdict crashed or stopped early, which counts as a failure but not as a catch.
        if verdict is None:
            verdict = "NONE"
            lines.append(f"{arguments.name}: {path} ended without a verdict")
        elif assertions:
            verdict = "FAIL"
            where, time = assertions[0]
            lines.append(f"{arguments.name}: {path} has {len(assertions)} assertion failures, {early} of them before "
                         f"the first reset, the first at {where} time {time}")
        elif verdict == "PASS" and status != 0:
            verdict = "FAIL"
            lines.append(f"{arguments.name}: {path} passed its own checks but the simulation exited with {status}")
        verdicts.append(verdict)
        views.append(figures.pop("view", path))
        details.extend(lines)
        figures["assertion_failures"] = str(len(assertions))
        for key, value in figures.items():
            merged.setdefault(key, []).append(value)
        assertion_runs.append((verdict != "NONE", assertions, early))

    figures = " ".join(f"{key}={'/'.join(dict.fromkeys(values))}" for key, values in merged.items())
    passed = all(verdict == "PASS" for verdict in verdicts)

    if arguments.expect_assertion:
        files = patched_files(arguments.expect_assertion)
        caught = bool(files)
        for ran, assertions, early in assertion_runs:
            in_case = any(where.rsplit(":", 1)[0].endswith(tuple(files)) for where, _ in assertions)
            caught = caught and ran and early == 0 and in_case
        if arguments.assertion_line:
            places = assertion_places(arguments.logs, files, arguments.assertion_line)
            hits = [sum(where in places for where, _ in assertions) for _, assertions, _ in assertion_runs]
            others = [len(assertions) - hit for (_, assertions, _), hit in zip(assertion_runs, hits)]
            caught = caught and bool(places) and all(hits)
            figures += f" at_line={'/'.join(map(str, hits))} elsewhere={'/'.join(map(str, others))}"
            if places:
                details.insert(0, f"{arguments.name}: {'/'.join(map(str, hits))} failures of the assertion at "
                                  f"{' '.join(sorted(places))}, {'/'.join(map(str, others))} elsewhere")
            else:
                details.insert(0, f"{arguments.name}: no failed assertion of {' '.join(files)} holds "
                                  f"{arguments.assertion_line}")
        for line in details[:5]:
            print(line)
        word = "PASS caught" if caught else "FAIL missed"
        print(f"CHECK {arguments.name}_assertion_bad {word} case={arguments.expect_assertion} "
              f"views={','.join(views)} {figures}".rstrip())
        sys.exit(0 if caught else 1)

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
