"""usage: handoff_manifest.py FOLDER INPUTS.sha256 CHECK...
Writes FOLDER/manifest.txt: the commit that built the hand-off and whether its tree was clean,
the finished layouts it was built from, the verdict of each check in FOLDER/checks/CHECK.txt,
and the size and SHA-256 of every file in FOLDER. Writes none where an input no longer has the
sum that INPUTS.sha256 took before the build, and fails then or where a check failed.
"""
import hashlib
import os
import re
import subprocess
import sys

VERDICT = re.compile(r'^[\w ]+: (PASS|FAIL)\b')


def digest(path):
    hasher = hashlib.sha256()
    with open(path, 'rb') as stream:
        for block in iter(lambda: stream.read(1 << 20), b''):
            hasher.update(block)
    return hasher.hexdigest()


def git(*arguments):
    return subprocess.run(['git', *arguments], check=True, capture_output=True, text=True).stdout


def verdict(path):
    """PASS where the report has a verdict line and every verdict line and no other line says FAIL"""
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        return 'FAIL', [f'no report: {error.strerror}']
    verdicts = [line for line in lines if VERDICT.match(line)]
    failed = [line for line in lines if line.startswith('FAIL') or VERDICT.match(line) and ': FAIL' in line]
    if not verdicts:
        return 'FAIL', ['no verdict line']
    return ('FAIL' if failed else 'PASS'), [line for line in failed if line not in verdicts][:3] + verdicts


def main():
    if len(sys.argv) < 4:
        print(__doc__, file=sys.stderr)
        return 2
    folder, sums, *checks = sys.argv[1:]
    try:
        commit = git('rev-parse', 'HEAD').strip()
        changes = [line for line in git('status', '--porcelain').splitlines() if line.strip()]
        with open(sums) as stream:
            inputs = [line.split(None, 1) for line in stream.read().splitlines() if line.strip()]
    except (OSError, subprocess.CalledProcessError) as error:
        print(f'FAIL {error}')
        return 1

    problems = []
    rows = []
    for expected, path in inputs:
        try:
            now = digest(path)
        except OSError as error:
            problems.append(f'input {path}: {error.strerror}')
            continue
        if now != expected:
            problems.append(f'input {path} changed while the hand-off was built')
        shown = f'{path} -> {os.path.realpath(path)}' if os.path.islink(path) else path
        rows.append((os.path.getsize(path), now, shown))
    if not rows:
        problems.append('no inputs')

    files = []
    manifest = os.path.join(folder, 'manifest.txt')
    for root, _, names in os.walk(folder):
        for name in names:
            path = os.path.join(root, name)
            if path != manifest:
                files.append((os.path.getsize(path), digest(path), os.path.relpath(path, folder)))
    files.sort(key=lambda row: row[2])
    if not files:
        problems.append(f'{folder} holds no files')

    for line in problems:
        print(f'FAIL {line}')
    if problems:
        print('manifest: FAIL, none written')
        return 1
    results = [(name, *verdict(os.path.join(folder, 'checks', f'{name}.txt'))) for name in checks]
    failed = [name for name, result, _ in results if result == 'FAIL']
    with open(manifest, 'w') as stream:
        print(f'commit {commit}', file=stream)
        if changes:
            print(f'tree modified, {len(changes)} paths differ from the commit:', file=stream)
            for line in changes:
                print(f'  {line}', file=stream)
        else:
            print('tree clean', file=stream)
        print(file=stream)
        print('inputs (bytes, SHA-256, path)', file=stream)
        for size, value, path in rows:
            print(f'{size:>12} {value} {path}', file=stream)
        print(file=stream)
        print('checks', file=stream)
        for name, result, lines in results:
            print(f'  {name} {result}: {"; ".join(dict.fromkeys(lines))}', file=stream)
        print(f'hand-off: FAIL, {" ".join(failed)} failed' if failed else 'hand-off: PASS', file=stream)
        print(file=stream)
        print(f'files of {folder} (bytes, SHA-256, path)', file=stream)
        for size, value, path in files:
            print(f'{size:>12} {value} {path}', file=stream)
    print(f'manifest: {len(files)} files, commit {commit[:12]}, tree {"modified" if changes else "clean"}, '
          + (f'checks {" ".join(failed)} failed' if failed else 'every check passed'))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
