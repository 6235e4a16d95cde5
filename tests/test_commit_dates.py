"""flow/commit_dates.py in a scratch repository: clean files take their last
commit's date, a file with local changes keeps its own, and a log line that
the script can't read stops it."""

import os
import subprocess
import sys
import tempfile
import unittest

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "commit_dates.py")


def run(cwd, *args, env=None):
    return subprocess.run(list(args), cwd=cwd, check=True, capture_output=True, text=True, env=env)


class CommitDates(unittest.TestCase):
    def setUp(self):
        self.scratch = tempfile.TemporaryDirectory()
        self.repo = self.scratch.name
        env = dict(os.environ, GIT_AUTHOR_NAME="t", GIT_AUTHOR_EMAIL="t@t", GIT_COMMITTER_NAME="t",
                   GIT_COMMITTER_EMAIL="t@t")
        self.env = env
        run(self.repo, "git", "init", "-q", env=env)
        for name, when in (("a.txt", "2020-01-01T00:00:00Z"), ("b.txt", "2021-01-01T00:00:00Z")):
            with open(os.path.join(self.repo, name), "w") as out:
                out.write(name)
            run(self.repo, "git", "add", name, env=env)
            run(self.repo, "git", "commit", "-q", "-m", name,
                env=dict(env, GIT_COMMITTER_DATE=when, GIT_AUTHOR_DATE=when))

    def tearDown(self):
        self.scratch.cleanup()

    def test_dates(self):
        with open(os.path.join(self.repo, "b.txt"), "a") as out:
            out.write("local change")
        before = os.stat(os.path.join(self.repo, "b.txt")).st_mtime
        run(self.repo, sys.executable, SCRIPT, env=self.env)
        self.assertEqual(os.stat(os.path.join(self.repo, "a.txt")).st_mtime, 1577836800)
        self.assertEqual(os.stat(os.path.join(self.repo, "b.txt")).st_mtime, before)

    def test_unreadable_log(self):
        # A git that prints a name before any commit's time
        fake = os.path.join(self.repo, "fakebin")
        os.mkdir(fake)
        real = subprocess.run(["sh", "-c", "command -v git"], capture_output=True, text=True).stdout.strip()
        with open(os.path.join(fake, "git"), "w") as out:
            out.write(f'#!/bin/sh\ncase "$1" in log) printf "a.txt\\0" ;; *) exec {real} "$@" ;; esac\n')
        os.chmod(os.path.join(fake, "git"), 0o755)
        result = subprocess.run([sys.executable, SCRIPT], cwd=self.repo, capture_output=True, text=True,
                                env=dict(self.env, PATH=fake + os.pathsep + os.environ["PATH"]))
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("unparsed line", result.stderr)


if __name__ == "__main__":
    unittest.main()
