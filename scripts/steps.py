#!/usr/bin/env python3
import argparse
import os
import queue
import re
import shlex
import signal
import subprocess
import sys
import threading
import time

KEYWORDS = ("after", "stops", "verdict", "make", "show")


class Step:
    def __init__(self, group, name):
        self.group = group
        self.name = name
        self.targets = [name]
        self.stops = False
        self.verdict = False
        self.show = None
        self.result = None
        self.cause = None
        self.done = threading.Event()


class Group:
    def __init__(self, name):
        self.name = name
        self.steps = []
        self.after = None
        self.log = None


def parse(text):
    groups = {}
    steps = {}
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        show = None
        match = re.search(r"(^|\s)show\s+(\S.*)$", line)
        if match:
            show = match.group(2).strip()
            line = line[:match.start()]
        words = line.split()
        if len(words) < 2 or words[0] in KEYWORDS or words[1] in KEYWORDS:
            raise ValueError(f"line {number} needs a group and a step before its options: {line}")
        group = groups.setdefault(words[0], Group(words[0]))
        if words[1] in steps:
            raise ValueError(f"line {number}: step {words[1]} is listed twice")
        step = Step(group, words[1])
        step.show = show
        words = words[2:]
        while words:
            word = words.pop(0)
            if word == "after":
                if not words or words[0] in KEYWORDS:
                    raise ValueError(f"line {number}: after names no step")
                if group.after is not None:
                    raise ValueError(f"line {number}: group {group.name} already starts after {group.after}")
                group.after = words.pop(0)
            elif word == "stops":
                step.stops = True
            elif word == "verdict":
                step.verdict = True
            elif word == "make":
                targets = []
                while words and words[0] not in KEYWORDS:
                    targets.append(words.pop(0))
                if not targets:
                    raise ValueError(f"line {number}: make names no target")
                step.targets = targets
            else:
                raise ValueError(f"line {number}: unknown word {word}")
        if show is not None:
            re.compile(show)
        group.steps.append(step)
        steps[step.name] = step
    if not steps:
        raise ValueError("the step list is empty")
    front = next(iter(groups.values()))
    if front.after is not None:
        raise ValueError(f"group {front.name} runs in front and cannot start after a step")

    # every group must lead back to the front group, or its wait would never end
    for group in groups.values():
        seen = set()
        current = group
        while current.after is not None:
            if current.name in seen:
                raise ValueError(f"group {group.name} waits on itself through {current.after}")
            seen.add(current.name)
            if current.after not in steps:
                raise ValueError(f"group {current.name} starts after {current.after}, which is not in the list")
            current = steps[current.after].group
    return list(groups.values()), steps


class Run:
    def __init__(self, name, groups, steps, make, logs, quiet):
        self.name = name
        self.groups = groups
        self.steps = steps
        self.make = make
        self.logs = logs
        self.quiet = quiet
        self.lock = threading.Lock()
        self.ended = queue.Queue()
        self.children = set()
        self.printed = 0

    def say(self, out, text):
        with self.lock:
            out.write(text + "\n")
            out.flush()

    def spawn(self, command, out, copy=False):
        with self.lock:
            sys.stdout.flush()
            process = subprocess.Popen(command, stdin=subprocess.DEVNULL, stdout=subprocess.PIPE if copy else out,
                                       stderr=None if out is None and not copy else subprocess.STDOUT,
                                       text=copy, errors="replace" if copy else None, process_group=0)
            self.children.add(process)
        lines = []
        if copy:
            for line in process.stdout:
                lines.append(line.rstrip("\n"))
                with self.lock:
                    sys.stdout.write(line)
                    sys.stdout.flush()
        status = process.wait()
        with self.lock:
            self.children.discard(process)
        return status, lines

    def execute(self, step, out):
        command = self.make + ["--no-print-directory"] + step.targets
        if self.quiet:
            path = os.path.join(self.logs, step.name + ".log")
            with open(path, "w") as log:
                status, _ = self.spawn(command, log)
            with open(path, errors="replace") as log:
                lines = log.read().splitlines()
        elif out is sys.stdout:
            status, lines = self.spawn(command, None, copy=step.verdict)
        else:
            begin = os.lseek(out.fileno(), 0, os.SEEK_END)
            status, _ = self.spawn(command, out)
            with open(out.name, errors="replace") as log:
                log.seek(begin)
                lines = log.read().splitlines()
        passed = status == 0
        shown = []
        if step.verdict:
            shown = [line for line in lines if line.startswith("SIGNOFF ")]
            passed = passed and any(line.startswith("SIGNOFF PASS") for line in shown)
        if self.quiet:
            pattern = re.compile(step.show or "^" + re.escape(step.name) + ":")
            shown += [line for line in lines if pattern.search(line) and line not in shown]
            if not passed and not shown:
                shown = lines[-20:]
            for line in shown:
                self.say(out, line)
        return passed

    def run_group(self, group, out):
        trigger = None
        if group.after is not None:
            trigger = self.steps[group.after]
            trigger.done.wait()
        broken = None
        if trigger is not None and trigger.result != "passed":
            broken = trigger.cause
        for step in group.steps:
            if out is sys.stdout:
                self.print_ended()
            if broken is not None:
                step.result, step.cause = "not run", broken
                self.say(out, f"{self.name}: {step.name} not run, because {broken} failed")
                step.done.set()
                continue
            self.say(out, f"{self.name}: {step.name}")
            start = time.time()
            passed = self.execute(step, out)
            step.result = "passed" if passed else "failed"
            step.cause = None if passed else step.name
            self.say(out, f"{self.name}: {step.name} {step.result} in {round(time.time() - start)} s")
            if not passed and step.stops:
                broken = step.name
            step.done.set()

    def run_beside(self, group):
        open(group.log, "w").close()
        with open(group.log, "a") as out:
            try:
                self.run_group(group, out)
            finally:
                for step in group.steps:
                    if step.result is None:
                        step.result, step.cause = "failed", step.name
                        step.done.set()
                self.ended.put(group)

    def print_ended(self):
        while True:
            try:
                group = self.ended.get_nowait()
            except queue.Empty:
                return
            self.print_log(group)

    def print_log(self, group):
        self.printed += 1
        with open(group.log, errors="replace") as log:
            text = log.read()
        with self.lock:
            sys.stdout.write(f"{self.name}: group {group.name} ended, its log {group.log} follows\n" + text)
            sys.stdout.flush()

    def run(self):
        begin = time.time()
        front, beside = self.groups[0], self.groups[1:]
        for group in beside:
            group.log = os.path.join(self.logs, f"{self.name}-{group.name}.log")
            threading.Thread(target=self.run_beside, args=(group,), daemon=True).start()
        self.run_group(front, sys.stdout)
        self.print_ended()
        while self.printed < len(beside):
            self.print_log(self.ended.get())
        steps = [step for group in self.groups for step in group.steps]
        passed = sum(step.result == "passed" for step in steps)
        self.say(sys.stdout, f"{self.name}: {round(time.time() - begin)} s in all")
        self.say(sys.stdout, f"{passed} passed, {len(steps) - passed} failed")
        return 0 if passed == len(steps) else 1

    # Each step runs in a process group of its own, so that a stop reaches the tools under its make.
    def stop(self, number, frame):
        for process in list(self.children):
            if process.poll() is None:
                os.killpg(process.pid, number)
        self.say(sys.stdout, f"{self.name}: stopped by signal {number}")
        os._exit(128 + number)


# The targets are read from make's database, which asks for .DEFAULT so that no recipe runs. A
# dry run of each step would still run every recipe line that names $(MAKE).
def known_targets(make):
    database = subprocess.run(make + ["--no-print-directory", "-npq", ".DEFAULT"], stdout=subprocess.PIPE,
                              stderr=subprocess.DEVNULL, stdin=subprocess.DEVNULL, text=True, errors="replace")
    targets = set()
    previous = ""
    for line in database.stdout.splitlines():
        match = re.match(r"([^\s#:=%][^:=]*?):(?!=)", line)
        if match and previous != "# Not a target:":
            targets.add(match.group(1))
        previous = line
    return targets


def describe(name, groups, make, logs, quiet):
    known = known_targets(make)
    unknown = 0
    for index, group in enumerate(groups):
        if index == 0:
            where = "runs in front"
        else:
            start = f"once {group.after} passes" if group.after else "at the start"
            where = f"starts {start}, beside {groups[0].name}, log {os.path.join(logs, name + '-' + group.name + '.log')}"
        print(f"{name}: group {group.name} {where}")
        for step in group.steps:
            notes = []
            if step.stops:
                notes.append(f"a failure stops the rest of {group.name}")
            if step.verdict:
                notes.append("passes only on a SIGNOFF PASS line")
            if quiet:
                notes.append(f"log {os.path.join(logs, step.name + '.log')}")
                notes.append("shows " + ("^SIGNOFF and " if step.verdict else "") + (step.show or f"^{step.name}:"))
            missing = [target for target in step.targets if target not in known]
            if missing:
                unknown += 1
                notes.append("make has no rule for " + " ".join(missing))
            print(f"{name}:   {step.name}: make {' '.join(step.targets)}" + "".join(", " + note for note in notes))
    count = sum(len(group.steps) for group in groups)
    print(f"{name}: {count} steps, {unknown} unknown to make")
    return 1 if unknown else 0


def dry_run_asked():
    flags = os.environ.get("MAKEFLAGS", "").split(" ")[0]
    return not flags.startswith("-") and "n" in flags


def main():
    parser = argparse.ArgumentParser(description="Run the make steps of a step list in order and in groups.")
    parser.add_argument("name", help="run name, the prefix of every line")
    parser.add_argument("--list", default=os.environ.get("STEP_LIST"), help="step list (default $STEP_LIST)")
    parser.add_argument("--make", default=os.environ.get("MAKE", "make"), help="make command")
    parser.add_argument("--logs", required=True, help="folder of the logs")
    parser.add_argument("--quiet", action="store_true", help="log every step to LOGS/STEP.log and show only its summary lines")
    parser.add_argument("--dry-run", action="store_true", help="print the groups and steps and check that make knows each")
    options = parser.parse_args()
    if options.list is None:
        parser.error("no step list: give --list or set STEP_LIST")
    try:
        groups, steps = parse(options.list)
    except (ValueError, re.error) as error:
        print(f"{options.name}: step list: {error}", file=sys.stderr)
        return 2
    make = shlex.split(options.make)
    if options.dry_run or dry_run_asked():
        return describe(options.name, groups, make, options.logs, options.quiet)
    os.makedirs(options.logs, exist_ok=True)
    run = Run(options.name, groups, steps, make, options.logs, options.quiet)
    signal.signal(signal.SIGTERM, run.stop)
    signal.signal(signal.SIGINT, run.stop)
    return run.run()


if __name__ == "__main__":
    sys.exit(main())
