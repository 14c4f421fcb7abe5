#!/usr/bin/env python3
import argparse
import hashlib
import pathlib


def main():
    parser = argparse.ArgumentParser(
        description="Rewrite a stamp only when the content of its inputs changes, so make "
                    "reruns a stage on content rather than on dates.")
    parser.add_argument("stamp", type=pathlib.Path)
    parser.add_argument("inputs", nargs="*", type=pathlib.Path)
    parser.add_argument("--text", action="append", default=[], help="settings that count too")
    args = parser.parse_args()

    digest = hashlib.sha256()
    for text in args.text:
        digest.update(b"text\0" + text.encode() + b"\0")
    for path in args.inputs:
        digest.update(b"file\0" + str(path).encode() + b"\0")
        digest.update(hashlib.sha256(path.read_bytes()).digest())
    line = digest.hexdigest() + "\n"

    if not args.stamp.exists() or args.stamp.read_text() != line:
        args.stamp.parent.mkdir(parents=True, exist_ok=True)
        args.stamp.write_text(line)


if __name__ == "__main__":
    main()
