"""usage: handoff_manifest.py FOLDER INPUTS.sha256
Writes FOLDER/manifest.txt: the commit that built the hand-off and whether its tree was clean,
the finished layouts it was built from, and the size and SHA-256 of every file in FOLDER.
Fails where an input no longer has the sum that INPUTS.sha256 took before the build.
"""
import hashlib
import os
import subprocess
import sys


def digest(path):
    hasher = hashlib.sha256()
    with open(path, 'rb') as stream:
        for block in iter(lambda: stream.read(1 << 20), b''):
            hasher.update(block)
    return hasher.hexdigest()


def git(*arguments):
    return subprocess.run(['git', *arguments], check=True, capture_output=True, text=True).stdout


def main():
    if len(sys.argv) != 3:
        print(__doc__, file=sys.stderr)
        return 2
    folder, sums = sys.argv[1:]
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
        rows.append((os.path.getsize(path), now, os.path.realpath(path)))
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
        print(f'files of {folder} (bytes, SHA-256, path)', file=stream)
        for size, value, path in files:
            print(f'{size:>12} {value} {path}', file=stream)
    print(f'manifest: {len(files)} files, commit {commit[:12]}, tree {"modified" if changes else "clean"}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
