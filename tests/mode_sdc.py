#!/usr/bin/env python3
"""Each timing session reads its own mode's constraints.

Reads the commands that make would run (make -n -B) for the given targets
and checks every OpenROAD session that names a mode (FLOW_MODE=, or the
older ECO_MODE=): the last FLOW_SDC= ahead of 'openroad' in its command,
which is the one the session sees, must be that mode's file, NAME.MODE.sdc.
A session of eco_check.tcl must name a mode. It fails when make fails, when
a session is found that breaks the rule, or when no session of a mode that
the caller expects is found.

    tests/mode_sdc.py --expect func,shift -- make -n -B GRADE=850 TARGET...
    tests/mode_sdc.py --self-test
"""
import re
import subprocess
import sys

SPLIT = re.compile(r'\s*(?:&&|\|\||;|&|\|)\s*')


def commands(text):
    """Logical command lines: continuation lines joined, then split at ; & && || |."""
    text = text.replace('\\\n', ' ')
    for line in text.splitlines():
        for part in SPLIT.split(line):
            if part.strip():
                yield part.strip()


def sessions(text):
    """(mode, sdc, command) for each OpenROAD session among the commands."""
    for command in commands(text):
        words = command.split()
        if 'openroad' not in words:
            continue
        ahead = words[:words.index('openroad')]
        mode = sdc = None
        for word in ahead:
            m = re.match(r'(?:FLOW_MODE|ECO_MODE)=(\S+)$', word)
            if m:
                mode = m.group(1)
            m = re.match(r'FLOW_SDC=(\S+)$', word)
            if m:
                sdc = m.group(1)
        yield mode, sdc, command


def faults(text):
    found = {}
    wrong = []
    for mode, sdc, command in sessions(text):
        if mode is None:
            if 'eco_check.tcl' in command:
                wrong.append(f'no mode named: {command}')
            continue
        found[mode] = found.get(mode, 0) + 1
        if sdc is None or not sdc.endswith(f'.{mode}.sdc'):
            wrong.append(f'{mode} session reads {sdc}: {command}')
    return found, wrong


def self_test():
    # the shift check's command as make expanded it before the mend
    bad = ('env FLOW_SDC=constraints/aniso.shift.sdc env FLOW_BUILD=build/flow flow/run_stage.sh eco_check_shift '
           'env ECO_MODE=shift \\\n  env FLOW_BUILD=build/flow FLOW_SDC=constraints/aniso.func.sdc FLOW_THREADS=4 '
           'PROBE_LANES=4 openroad -no_splash -threads 4 -exit flow/eco_check.tcl; shift=$?; \\\n')
    good = ('env FLOW_BUILD=build/flow flow/run_stage.sh eco_check_shift env FLOW_BUILD=build/flow FLOW_MODE=shift '
            'FLOW_SDC=constraints/aniso.shift.sdc FLOW_THREADS=4 PROBE_LANES=4 openroad -no_splash -threads 4 '
            '-exit flow/eco_check.tcl; shift=$?\n')
    unnamed = 'env FLOW_SDC=constraints/aniso.func.sdc openroad -exit flow/eco_check.tcl\n'
    results = [faults(bad)[1], faults(good)[1], faults(unnamed)[1]]
    ok = len(results[0]) == 1 and not results[1] and len(results[2]) == 1
    print(f'mode_sdc: self-test: the old shift check gives {len(results[0])} fault, the mended one '
          f'{len(results[1])}, a check that names no mode {len(results[2])}')
    print(f'mode_sdc: self-test {"PASS" if ok else "FAIL"}')
    return 0 if ok else 1


def main(argv):
    if argv[1:] == ['--self-test']:
        return self_test()
    if len(argv) < 5 or argv[1] != '--expect' or argv[3] != '--':
        print('usage: mode_sdc.py --expect MODE,... -- COMMAND...', file=sys.stderr)
        return 2
    expect = argv[2].split(',')
    run = subprocess.run(argv[4:], capture_output=True, text=True)
    if run.returncode != 0:
        print(run.stderr, end='')
        print(f'mode_sdc: FAIL, {" ".join(argv[4:])} exited with {run.returncode}')
        return 1
    found, wrong = faults(run.stdout)
    for line in wrong:
        print(f'mode_sdc: {line}')
    missing = [mode for mode in expect if not found.get(mode)]
    counts = ', '.join(f'{found[mode]} {mode}' for mode in sorted(found)) or 'none'
    print(f'mode_sdc: sessions that name a mode: {counts}')
    if missing:
        print(f'mode_sdc: FAIL, no session of mode {", ".join(missing)} found')
        return 1
    if wrong:
        print(f'mode_sdc: FAIL, {len(wrong)} sessions read another mode\'s constraints')
        return 1
    print('mode_sdc: PASS, every session reads its own mode\'s constraints')
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv))
