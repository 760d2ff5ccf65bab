#!/usr/bin/env python3
"""Check that a release's bench patch changes the expected AGENT_ID values and nothing else."""

import argparse
import difflib
import os
import re
import shutil
import subprocess
import sys
import tempfile

BENCH_FOLDERS = ('tb', 'model')
WORKLOAD_FILE = 'tb/invalidation_agent_tests.svh'
WORKLOAD_TASK = re.compile(r'^\s*task automatic test_workload\(\);')


class CheckError(Exception):
    pass


# Patches

def patch_sections(text):
    """The patch split by file, as (path below the tree, section text)."""
    sections = []
    lines = text.splitlines(keepends=True)
    start = None
    for index, line in enumerate(lines):
        if line.startswith('--- ') and index + 1 < len(lines) and lines[index + 1].startswith('+++ '):
            # A header line such as "diff --git" before the file names goes with the section that it opens.
            opening = index
            while opening > (start or 0) and not lines[opening - 1].startswith((' ', '+', '-', '@', '\\')):
                opening -= 1
            if start is not None:
                sections.append(lines[start:opening])
            start = opening
    if start is not None:
        sections.append(lines[start:])
    result = []
    for section in sections:
        header = next(index for index, line in enumerate(section) if line.startswith('--- '))
        names = [line[4:].split('\t')[0].strip() for line in section[header:header + 2]]
        paths = [name.split('/', 1)[1] if '/' in name else name for name in names if name != '/dev/null']
        if not paths:
            raise CheckError('a patch section names no file')
        result.append((paths[-1], ''.join(section)))
    return result


def in_bench(path):
    return path.split('/', 1)[0] in BENCH_FOLDERS


def apply_patch(path, folder, last=False):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f'cannot read {path}: {error}')
    sections = patch_sections(text)
    if not sections:
        raise CheckError(f'{path} holds no file to patch')
    outside = [name for name, _ in sections if not in_bench(name)]
    if last and outside:
        raise CheckError(f'{path} also changes {", ".join(outside)}, outside the bench')
    bench = ''.join(section for name, section in sections if in_bench(name))
    if not bench:
        return
    if shutil.which('patch') is None:
        raise CheckError('no patch program on the path')
    run = subprocess.run(['patch', '-p1', '-F0', '-f', '--no-backup-if-mismatch', '-d', folder],
                         input=bench, capture_output=True, text=True)
    if run.returncode != 0:
        raise CheckError(f'{path} does not apply:\n{run.stdout}{run.stderr}')


def snapshot(folder):
    files = {}
    for bench_folder in BENCH_FOLDERS:
        top = os.path.join(folder, bench_folder)
        for root, _, names in os.walk(top):
            for name in names:
                path = os.path.join(root, name)
                with open(path, encoding='utf-8', errors='surrogateescape') as source:
                    files[os.path.relpath(path, folder)] = source.read().splitlines()
    return files


# Comparison

def compare(before, after, old, new):
    """Changed line count and offending lines of the bench after the last patch."""
    offences = []
    changed = 0
    for path in sorted(set(before) - set(after)):
        offences.append(f'{path}: removed')
    for path in sorted(set(after) - set(before)):
        offences.append(f'{path}: added')
    for path in sorted(set(before) & set(after)):
        old_lines = before[path]
        new_lines = after[path]
        if old_lines == new_lines:
            continue
        matcher = difflib.SequenceMatcher(None, old_lines, new_lines, autojunk=False)
        for tag, old_start, old_end, new_start, new_end in matcher.get_opcodes():
            if tag == 'equal':
                continue
            if tag == 'replace' and old_end - old_start == new_end - new_start:
                for offset in range(old_end - old_start):
                    was = old_lines[old_start + offset]
                    now = new_lines[new_start + offset]
                    if old in was and was.replace(old, new) == now:
                        changed += 1
                    else:
                        offences.append(f'{path}:{new_start + offset + 1}: changed beyond AGENT_ID\n'
                                        f'  - {was.strip()}\n  + {now.strip()}')
                continue
            for index in range(old_start, old_end):
                offences.append(f'{path}:{index + 1}: line removed\n  - {old_lines[index].strip()}')
            for index in range(new_start, new_end):
                offences.append(f'{path}:{index + 1}: line added\n  + {new_lines[index].strip()}')
    if not changed and not offences:
        offences.append(f'the last patch changes no line from {old} to {new}')
    return changed, offences


def check(tree, patches, last, old, new):
    with tempfile.TemporaryDirectory() as folder:
        copied = 0
        for bench_folder in BENCH_FOLDERS:
            source = os.path.join(tree, bench_folder)
            if os.path.isdir(source):
                shutil.copytree(source, os.path.join(folder, bench_folder))
                copied += 1
        if not copied:
            raise CheckError(f'{tree} has no {" or ".join(BENCH_FOLDERS)} folder')
        for path in patches:
            apply_patch(path, folder)
        before = snapshot(folder)
        apply_patch(last, folder, last=True)
        after = snapshot(folder)
    return compare(before, after, old, new)


def report(changed, offences, last):
    if offences:
        for offence in offences:
            print(offence)
        print(f'bench patch check: FAIL, {len(offences)} offending line{"s" if len(offences) > 1 else ""} in {last}')
        return 1
    print(f'bench patch check: PASS, {changed} lines of {last} change AGENT_ID alone')
    return 0


# Self-test

def workload_edits(text):
    """Two bad patches' versions of the tests file: the workload's message count changed, and idle cycles added."""
    lines = text.splitlines(keepends=True)
    start = next((index for index, line in enumerate(lines) if WORKLOAD_TASK.match(line)), None)
    if start is None:
        raise CheckError(f'no workload task in {WORKLOAD_FILE}')
    end = next((index for index in range(start, len(lines)) if lines[index].strip() == 'endtask'), None)
    count = next((index for index in range(start, end) if re.match(r'\s*target = \d+;', lines[index])), None)
    stop = next((index for index in range(start, end) if re.match(r"\s*traffic_on = 1'b0;", lines[index])), None)
    if count is None or stop is None:
        raise CheckError(f'the workload task of {WORKLOAD_FILE} has no message count or traffic stop to edit')

    fewer = list(lines)
    fewer[count] = re.sub(r'\d+', lambda number: str(int(number.group()) - 400), fewer[count], count=1)
    idle = list(lines)
    idle.insert(stop + 1, re.match(r'\s*', lines[stop]).group() + 'wait_cycles(10000);\n')
    return ''.join(fewer), ''.join(idle)


def selftest(args):
    failures = []

    def expect(condition, text):
        print(f'{"ok  " if condition else "FAIL"}  {text}')
        if not condition:
            failures.append(text)

    changed, offences = check(args.tree, args.patches, args.last, args.old, args.new)
    expect(changed > 0 and not offences, f'the real patch passes ({changed} lines, {len(offences)} offences)')

    with tempfile.TemporaryDirectory() as folder:
        base = os.path.join(folder, 'base')
        os.makedirs(base)
        for bench_folder in BENCH_FOLDERS:
            if os.path.isdir(os.path.join(args.tree, bench_folder)):
                shutil.copytree(os.path.join(args.tree, bench_folder), os.path.join(base, bench_folder))
        for path in args.patches:
            apply_patch(path, base)
        before = open(os.path.join(base, WORKLOAD_FILE)).read()
        good = os.path.join(folder, 'good')
        shutil.copytree(base, good)
        apply_patch(args.last, good, last=True)
        patched = open(os.path.join(good, WORKLOAD_FILE)).read()

        cases = (('message count changed', 'target ='), ('idle cycles added', 'wait_cycles(10000)'))
        for (label, mark), text in zip(cases, workload_edits(patched)):
            diff = difflib.unified_diff(before.splitlines(keepends=True), text.splitlines(keepends=True),
                                        'a/' + WORKLOAD_FILE, 'b/' + WORKLOAD_FILE)
            bad = os.path.join(folder, label.replace(' ', '_') + '.patch')
            with open(bad, 'w') as out:
                out.writelines(diff)
            changed, offences = check(args.tree, args.patches, bad, args.old, args.new)
            expect(changed > 0 and len(offences) == 1 and WORKLOAD_FILE in offences[0] and mark in offences[0],
                   f'a patch with its AGENT_ID lines and the workload\'s {label} fails on one line')
            for offence in offences:
                print('      ' + offence.replace('\n', '\n      '))

    print(f'bench patch check self-test: {"FAIL" if failures else "PASS"}')
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--tree', required=True, help='checkout holding tb/ and model/')
    parser.add_argument('--patches', nargs='*', default=[], help='released bench patches, in order')
    parser.add_argument('--last', required=True, help='the bench patch under check')
    parser.add_argument('--old', required=True, help="AGENT_ID as the bench expects it before, e.g. 32'h4941_0103")
    parser.add_argument('--new', required=True, help='AGENT_ID after the last patch')
    parser.add_argument('--selftest', action='store_true',
                        help='also require failure on two patches that change the workload')
    args = parser.parse_args()
    if args.old == args.new:
        parser.error('--old and --new are the same')

    try:
        if args.selftest:
            return selftest(args)
        changed, offences = check(args.tree, args.patches, args.last, args.old, args.new)
    except CheckError as error:
        print(f'bench patch check: FAIL, {error}')
        return 1
    return report(changed, offences, args.last)


if __name__ == '__main__':
    sys.exit(main())
