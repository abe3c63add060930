#!/usr/bin/env python3
# ==========================================================================
# throughput.py : estimate of engine steps per 1,000 cycles
# ==========================================================================

import argparse
from collections import deque

import gencases
from mfmodel import COMPARE_BYTES, run_job

STEP_CYCLES = 7
EMPTY_POSITION_CYCLES = 1
CREDIT_BEATS = 32


# --------------------------------------------------------------------------
# Bank requests per context
# --------------------------------------------------------------------------

def history_banks(address):
    words = range(address >> 4, ((address + COMPARE_BYTES - 1) >> 4) + 1)
    return {word & 7 for word in words}


def context_work(jobs, configs, context, with_links):
    """List, per position, the bank sets of its steps, with the beat it enters."""
    work = []
    start = 0
    for job in jobs:
        if job.context != context:
            continue
        trace = []
        result = run_job(job.data, configs[context], trace=trace)
        per_position = {}
        previous = None
        for p, candidate, proved, code in trace:
            banks = {("history", b) for b in history_banks(start + candidate + proved)}
            if with_links and code == 0 and (p, candidate) != previous:
                banks.add(("link", ((start + candidate) >> 2) & 7))
            previous = (p, candidate)
            per_position.setdefault(p, []).append(frozenset(banks))
        for p in range(max(result.length - 3, 0)):
            work.append(((start + p) // 32, per_position.get(p, [])))
        beats = max(1, -(-result.length // 32))
        start += 32 * beats
    return work


# --------------------------------------------------------------------------
# Cycle loop of one engine
# --------------------------------------------------------------------------

def run_engine(works):
    walkers = len(works)
    position = [0] * walkers
    step = [0] * walkers
    ready = [0] * walkers
    done = [not work for work in works]
    written = [CREDIT_BEATS - 1] * walkers
    stager = deque()
    priority = 0
    cycle = 0
    steps = 0
    denied = 0

    while not all(done):
        # stager writes first
        taken = set()
        if stager:
            beat = stager.popleft()
            taken |= {("history", (2 * beat) & 7), ("history", (2 * beat + 1) & 7)}

        # walkers in one shared rotating order, all banks or none
        for offset in range(walkers):
            walker = (priority + offset) % walkers
            if done[walker] or ready[walker] > cycle:
                continue
            beat, requests = works[walker][position[walker]]
            while written[walker] < beat + CREDIT_BEATS - 1:
                written[walker] += 1
                stager.append(written[walker])
            if not requests:
                ready[walker] = cycle + EMPTY_POSITION_CYCLES
                advance = True
            elif requests[step[walker]] & taken:
                denied += 1
                continue
            else:
                taken |= requests[step[walker]]
                steps += 1
                step[walker] += 1
                ready[walker] = cycle + STEP_CYCLES
                advance = step[walker] == len(requests)
            if advance:
                step[walker] = 0
                position[walker] += 1
                done[walker] = position[walker] == len(works[walker])

        priority = (priority + 1) % walkers
        cycle += 1

    finish = max(ready + [cycle])
    return steps, finish, denied


# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", default="workload")
    arguments = parser.parse_args()

    case = getattr(gencases, arguments.case)()
    print("Estimate on the %s case: %d-cycle step loop, compare width %d,"
          % (case.name, STEP_CYCLES, COMPARE_BYTES))
    print("shared rotating priority with all-or-nothing grants, stager writes first.")
    print("Without conflicts four walkers reach %.1f steps per 1,000 cycles."
          % (4000.0 / STEP_CYCLES))
    print("%-7s %-22s %7s %8s %7s %14s" % ("engine", "banks", "steps", "cycles", "denied", "steps/kcycle"))
    for with_links in (False, True):
        label = "history + link reads" if with_links else "history"
        for engine in range(4):
            works = [context_work(case.jobs, case.configs, context, with_links)
                     for context in range(4 * engine, 4 * engine + 4)]
            if not any(works):
                continue
            steps, cycles, denied = run_engine(works)
            print("%-7d %-22s %7d %8d %7d %14.1f"
                  % (engine, label, steps, cycles, denied, 1000.0 * steps / cycles))


if __name__ == "__main__":
    main()
