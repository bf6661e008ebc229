#!/usr/bin/env python3
import argparse
import pathlib
import re
import subprocess
import sys
import time


def set_constants(text, constants):
    for assignment in constants:
        name, value = assignment.split("=", 1)
        pattern = re.compile(r"^(\s*" + re.escape(name) + r":\s*)[^;]+;", re.MULTILINE)
        text, count = pattern.subn(lambda match: match.group(1) + value + ";", text, count=1)
        if count != 1:
            sys.exit(f"model: constant {name} not found")
    return text


def run(command, log, timeout=None):
    log.write("$ " + " ".join(command) + "\n")
    log.flush()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
    except FileNotFoundError:
        log.write(command[0] + ": not found\n")
        return 127, ""
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        log.write(output)
        return None, output
    log.write(result.stdout)
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model")
    parser.add_argument("name")
    parser.add_argument("constants", nargs="*")
    parser.add_argument("--expect", default="pass")
    parser.add_argument("--build", default="build/model")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    build = pathlib.Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    source = build / (args.name + ".m")
    verifier = build / (args.name + ".c")
    binary = build / args.name
    log_path = build / (args.name + ".log")

    source.write_text(set_constants(pathlib.Path(args.model).read_text(), args.constants))

    with log_path.open("w") as log:
        code, _ = run(["rumur", "--threads", args.threads, "--colour", "off",
                       "--output", str(verifier), str(source)], log)
        if code != 0:
            print(f"MODEL FAIL {args.name}: rumur could not translate the model (see {log_path})")
            return 1
        code, _ = run(["cc", "-std=c11", "-O2", "-mcx16", "-o", str(binary), str(verifier),
                       "-lpthread"], log)
        if code != 0:
            print(f"MODEL FAIL {args.name}: the verifier did not compile (see {log_path})")
            return 1

        start = time.monotonic()
        code, output = run([str(binary)], log, timeout=args.timeout)
        seconds = time.monotonic() - start

    # the progress lines are dropped to keep the log readable
    lines = [line for line in output.splitlines() if "states explored in" not in line]
    log_path.write_text("\n".join(lines) + "\n")

    explored = re.search(r"(\d+) states, (\d+) rules fired", output)
    size = f"{explored.group(1)} states" if explored else "no state count"
    failure_text = None
    liveness = re.search(r'liveness property "([^"]*)" violated', output)
    trace = re.search(r"error trace for the error:\s*\n\s*(\S.*)", output)
    if liveness:
        failure_text = liveness.group(1)
    elif trace:
        failure_text = trace.group(1).strip()
        invariant = re.fullmatch(r'invariant "(.*)" failed', failure_text)
        if invariant:
            failure_text = invariant.group(1)

    if code is None:
        print(f"MODEL FAIL {args.name}: no result within {args.timeout} s")
        return 1
    if args.expect == "pass":
        if code == 0 and "No error found" in output:
            print(f"MODEL PASS {args.name}: {size} in {seconds:.0f} s")
            return 0
        print(f"MODEL FAIL {args.name}: {failure_text or 'verifier exit ' + str(code)}"
              f" ({size} in {seconds:.0f} s, trace in {log_path})")
        return 1
    if code != 0 and failure_text == args.expect:
        print(f"MODEL PASS {args.name}: expected counterexample \"{failure_text}\""
              f" ({size} in {seconds:.0f} s, trace in {log_path})")
        for line in lines:
            if line.startswith("Rule "):
                print("    " + line)
        return 0
    print(f"MODEL FAIL {args.name}: expected counterexample \"{args.expect}\" not found,"
          f" got {failure_text or 'no error'} ({size} in {seconds:.0f} s)")
    return 1


if __name__ == "__main__":
    sys.exit(main())
