"""Run one command once it can hold its share of the machine's threads.

make signoff builds A0 and B0 and the 1 GHz grade side by side, each stage at a pinned thread
count. This keeps the sum of those counts within the pool (by default the machine's core count):
every session takes as many slots as it uses threads, in the order in which the sessions asked,
and gives them back when it ends, however it ends.

A slot is a lock file under the pool folder, held with flock for the command's lifetime, so a
session that is killed frees its slots. A request waits until it is the oldest one still waiting
and enough slots are free; a request larger than the pool takes the whole pool.

    python3 scripts/thread_pool.py --pool build/threads --threads 12 -- openroad ...
"""
import argparse
import fcntl
import os
import subprocess
import sys
import time
from pathlib import Path

POLL_SECONDS = 2.0


def alive(pid):
    try:
        os.kill(pid, 0)
    except ProcessLookupError:
        return False
    except PermissionError:
        return True
    return True


def oldest_waiting(queue):
    """The oldest ticket whose process still runs; tickets of ended processes are removed."""
    for ticket in sorted(queue.iterdir()):
        try:
            pid = int(ticket.name.split("-")[1])
        except (IndexError, ValueError):
            ticket.unlink(missing_ok=True)
            continue
        if alive(pid):
            return ticket
        ticket.unlink(missing_ok=True)
    return None


def acquire(pool, size, threads, label):
    """Blocks until this process holds `threads` slot locks; returns their open files."""
    pool.mkdir(parents=True, exist_ok=True)
    queue = pool / "queue"
    queue.mkdir(exist_ok=True)
    with open(pool / "mutex", "a") as mutex:
        fcntl.flock(mutex, fcntl.LOCK_EX)
        ticket = queue / f"{time.time_ns():020d}-{os.getpid()}"
        ticket.write_text(label + "\n")
        fcntl.flock(mutex, fcntl.LOCK_UN)
    waited = time.monotonic()
    reported = False
    while True:
        with open(pool / "mutex", "a") as mutex:
            fcntl.flock(mutex, fcntl.LOCK_EX)
            held = []
            if oldest_waiting(queue) == ticket:
                for slot in range(size):
                    handle = open(pool / f"slot{slot:03d}", "a")
                    try:
                        fcntl.flock(handle, fcntl.LOCK_EX | fcntl.LOCK_NB)
                    except BlockingIOError:
                        handle.close()
                        continue
                    held.append(handle)
                    if len(held) == threads:
                        break
            if len(held) == threads:
                ticket.unlink(missing_ok=True)
                fcntl.flock(mutex, fcntl.LOCK_UN)
                return held, time.monotonic() - waited
            for handle in held:
                handle.close()
            fcntl.flock(mutex, fcntl.LOCK_UN)
        if not reported and time.monotonic() - waited > 10:
            print(f"thread-pool: {label} waits for {threads} of {size} threads", file=sys.stderr, flush=True)
            reported = True
        time.sleep(POLL_SECONDS)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pool", required=True, help="folder of the slot locks")
    parser.add_argument("--size", type=int, default=os.cpu_count(), help="threads in the pool")
    parser.add_argument("--threads", type=int, required=True, help="threads that the command uses")
    parser.add_argument("--label", default="", help="name of the session in messages")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    if not command:
        parser.error("no command given")
    if arguments.size < 1 or arguments.threads < 1:
        parser.error("--size and --threads must be at least 1")
    threads = min(arguments.threads, arguments.size)
    label = arguments.label or Path(command[0]).name
    held, waited = acquire(Path(arguments.pool), arguments.size, threads, label)
    if waited > 10:
        print(f"thread-pool: {label} started with {threads} threads after {waited:.0f} s", file=sys.stderr,
              flush=True)
    try:
        status = subprocess.run(command).returncode
    except OSError as error:
        print(f"thread-pool: {label} could not start: {error}", file=sys.stderr)
        status = 127
    finally:
        for handle in held:
            handle.close()
    sys.exit(status if status >= 0 else 128 - status)


if __name__ == "__main__":
    main()
