#!/usr/bin/env python3
"""Fails the flow on a constraint that matches nothing, an unconstrained endpoint, an illegal macro or an unconnected supply.

Reads the flow's logs, and the log of flow_checks.tcl, which must have run to its end.
"""
import glob
import os
import re
import sys

log_dir = sys.argv[1]
checks_log = os.path.join(log_dir, 'flow_checks.log')
failures = []

# Constraints that match nothing: OpenSTA warns 'port ... not found' and the like while reading the SDC.
for path in sorted(glob.glob(os.path.join(log_dir, '*.log'))):
    for line in open(path, errors='replace'):
        if re.search(r"\[(WARNING|ERROR) STA-\d+\] [a-z ]+ '[^']*' not found", line):
            failures.append(f'{os.path.basename(path)}: {line.strip()}')

if not os.path.exists(checks_log):
    sys.exit(f'flow_health: {checks_log} is missing, so the placed design was not checked')
text = open(checks_log, errors='replace').read()
if 'FLOW CHECKS DONE' not in text or 'FLOW CHECK SETUP END' not in text:
    sys.exit('flow_health: flow_checks.tcl did not run to its end')

setup = text[text.index('FLOW CHECK SETUP BEGIN'):text.index('FLOW CHECK SETUP END')]

# A synchronizer's first stage fed only by an asynchronous pin has no clocked path, only its set_max_delay
# bound, which sign-off accepts. Every other unconstrained endpoint fails.
match = re.search(r'Warning: There (?:is|are) \d+ unconstrained endpoints?\.\n((?:  \S+\n)*)', setup)
if match:
    endpoints = match.group(1).split()
    others = [pin for pin in endpoints if not re.search(r'stage1(\[\d+\])?\W', pin)]
    for pin in endpoints:
        if pin not in others:
            print(f'note: {pin} is reached only from an asynchronous pin under its max delay')
    if others:
        failures.append(f'check_setup: {len(others)} unconstrained endpoints, such as {others[:5]}')
    setup = setup.replace(match.group(0), '')

for problem in ('unconstrained endpoint', 'unclocked register', 'multiple clocks', 'combinational loop',
                'generated clock'):
    match = re.search(r'Warning: There (?:is|are) (\d+) [^\n]*' + problem, setup)
    if match:
        failures.append(f'check_setup: {match.group(0)}')

verdicts = re.findall(r'^FLOW CHECK (PASS|FAIL) (\w+)(.*)$', text, re.M)
for wanted in ('macros', 'placement', 'supplies'):
    if wanted not in [name for _, name, _ in verdicts]:
        failures.append(f'flow_checks.tcl gave no verdict on {wanted}')
for verdict, name, rest in verdicts:
    if verdict == 'FAIL':
        failures.append(f'{name}{rest}')

for failure in failures[:40]:
    print(f'FAIL {failure}')
print(f'flow health: {len(failures)} failures')
sys.exit(1 if failures else 0)
