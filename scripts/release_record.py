"""Release record of the hand-off views: commit, sign-off run and SHA-256 of each file."""
import hashlib
import pathlib
import subprocess
import sys

release, handoff_dir, signoff_run, record_path = sys.argv[1:5]
root = pathlib.Path(__file__).resolve().parent.parent
commit = subprocess.run(["git", "-C", str(root), "rev-parse", "HEAD"],
                        capture_output=True, text=True, check=True).stdout.strip()
dirty = subprocess.run(["git", "-C", str(root), "status", "--porcelain", "--untracked-files=no"],
                       capture_output=True, text=True, check=True).stdout.strip()
if dirty:
    sys.exit("release_record: the checkout has uncommitted changes")

files = sorted(path for path in pathlib.Path(handoff_dir).iterdir() if path.is_file())
if not files:
    sys.exit(f"release_record: no files in {handoff_dir}")

rows = []
for path in files:
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    rows.append((path.name, path.stat().st_size, digest.hexdigest()))

name_width = max(len("File"), max(len(f"``{name}``") for name, _, _ in rows))
size_width = max(len("Bytes"), max(len(f"{size:,}") for _, size, _ in rows))
rule = f"{'=' * name_width}  {'=' * size_width}  {'=' * 64}"
lines = [
    f"Release {release}",
    "=" * len(f"Release {release}"),
    "",
    "Written by ``scripts/release_record.py`` from the hand-off folder.",
    "",
    f"Commit {commit}. Sign-off run: {signoff_run}.",
    "",
    rule,
    f"{'File':<{name_width}}  {'Bytes':>{size_width}}  SHA-256",
    rule,
]
for name, size, digest in rows:
    lines.append(f"{'``' + name + '``':<{name_width}}  {size:>{size_width},}  {digest}")
lines += [rule, ""]
pathlib.Path(record_path).write_text("\n".join(lines))
print(f"release_record: {len(rows)} files, commit {commit[:7]}, written to {record_path}")
