#!/usr/bin/env python3
"""Parse every reStructuredText document and scan tracked files for words that do not belong."""
import io
import re
import subprocess
import sys

import docutils.core

FORBIDDEN = re.compile(r"\b(helpers?|subagents?|brief|milestones?|shared/|issue #?\d+|task #?\d+)\b", re.I)


def main():
    failures = 0
    files = subprocess.run(["git", "ls-files"], capture_output=True, text=True, check=True).stdout.split()
    documents = [f for f in files if f.endswith(".rst")]
    if not documents:
        print("check_docs: no documents found")
        return 1
    for path in documents:
        stream = io.StringIO()
        docutils.core.publish_doctree(open(path).read(), source_path=path,
                                      settings_overrides={"warning_stream": stream, "report_level": 2})
        if stream.getvalue():
            print(stream.getvalue().rstrip())
            failures += 1
    for path in files:
        if path.startswith("tests/cases/") or path == "scripts/check_docs.py":
            continue
        try:
            text = open(path, errors="strict").read()
        except (UnicodeDecodeError, IsADirectoryError):
            continue
        for number, line in enumerate(text.split("\n"), 1):
            if FORBIDDEN.search(line):
                print(f"{path}:{number}: {line.strip()}")
                failures += 1
    print(f"RESULT documents: {len(documents)} parsed, {failures} problems")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
