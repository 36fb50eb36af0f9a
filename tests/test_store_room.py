"""Checks of the store's room limit for port 3 against every pattern of level-1 writes.

The formal proof (tests/formal) runs the RTL of a bank's queue; the search
below runs a model of it, and also gives the level-1 bound on its own.

The state of one bank is explored in full: the queue count, the level-1
half-quads that land this cycle, the port-3 writes already sent (landing this
cycle and the next) and the level-1 writes of the last three cycles. Port 3
asks in every cycle or not at all, as it likes, and is let through on the
registered flag, count + arrivals <= ROOM_LIMIT, two cycles before its write
lands. Level 1 writes any number of half-quads a cycle, at most three in any
four cycles. The queue drains one entry a cycle.
"""

import re
import shutil
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVEL1_WINDOW = 4
LEVEL1_LIMIT = 3


def store_limits():
    """The store's queue depth and the queue's room limit, as the RTL sets them."""
    store = (ROOT / "rtl" / "hte_store.sv").read_text()
    queue = (ROOT / "rtl" / "hte_store_queue.sv").read_text()
    depth = int(re.search(r"localparam int QUEUE_DEPTH = (\d+);", store).group(1))
    room = re.search(r"localparam int ROOM_LIMIT = ([^;]+);", queue).group(1)
    return depth, eval(room, {}, {"DEPTH": depth})


def explore(depth, room_limit):
    """Returns (largest count, reachable states), or (None, path) for an overflow."""
    start = (0, 0, 0, 0, (0,) * (LEVEL1_WINDOW - 1))
    parent = {start: None}
    frontier = [start]
    peak = 0
    while frontier:
        following = []
        for state in frontier:
            count, level1, port3, port3_next, recent = state
            room = count + level1 + port3 <= room_limit
            landed = count + level1 + port3 - (1 if count > 0 else 0)
            if landed > depth:
                path = [state]
                while parent[path[-1]] is not None:
                    path.append(parent[path[-1]])
                return None, list(reversed(path))
            peak = max(peak, landed)
            for asked in (0, 1):
                sent = int(asked and room)
                for level1_next in range(LEVEL1_LIMIT + 1):
                    if sum(recent) + level1_next > LEVEL1_LIMIT:
                        continue
                    after = (landed, level1_next, port3_next, sent, recent[1:] + (level1_next,))
                    if after not in parent:
                        parent[after] = state
                        following.append(after)
        frontier = following
    return peak, len(parent)


def test_room_limit_holds_the_queue():
    depth, room_limit = store_limits()
    peak, states = explore(depth, room_limit)
    assert peak is not None, f"overflow of a {depth}-entry queue at room limit {room_limit}: {states}"
    assert peak == depth


def test_room_limit_is_tight():
    depth, room_limit = store_limits()
    peak, path = explore(depth, room_limit + 1)
    assert peak is None, "a limit one higher should overflow"


def test_level1_alone_stays_at_three():
    depth, _ = store_limits()
    peak, _ = explore(depth, -1)
    assert peak == LEVEL1_LIMIT


def prove(folder, queue_text):
    """Runs the proof on a copy of the formal folder with the given queue RTL; returns sby's last line."""
    folder.mkdir()
    for name in ("store_room.sby", "store_room_env.sv", "clock_gate_open.sv"):
        shutil.copy(ROOT / "tests" / "formal" / name, folder / name)
    (folder / "hte_store_queue.sv").write_text(queue_text)
    config = (folder / "store_room.sby").read_text().replace("../../rtl/hte_store_queue.sv", "hte_store_queue.sv")
    (folder / "store_room.sby").write_text(config)
    result = subprocess.run(["sby", "-f", "store_room.sby"], cwd=folder, capture_output=True, text=True,
                            timeout=600)
    lines = (result.stdout + result.stderr).strip().splitlines()
    return lines[-1] if lines else ""


def test_formal_proof_of_the_queue(tmp_path):
    queue = (ROOT / "rtl" / "hte_store_queue.sv").read_text()
    assert "DONE (PASS" in prove(tmp_path / "rtl", queue)


def test_formal_proof_fails_one_higher(tmp_path):
    queue = (ROOT / "rtl" / "hte_store_queue.sv").read_text()
    limit = re.search(r"localparam int ROOM_LIMIT = ([^;]+);", queue).group(1)
    broken = queue.replace(f"localparam int ROOM_LIMIT = {limit};", f"localparam int ROOM_LIMIT = {limit} + 1;")
    assert broken != queue
    assert "DONE (FAIL" in prove(tmp_path / "broken", broken)


# Refusals of port 3 under the same environment: at most RUN_LIMIT cycles in a
# row, and at most the given number in any window. The proofs close with PDR;
# each bound one lower is shown to fail, by PDR or, for the 64-cycle window
# whose trace is long, by BMC.
RUN_LIMIT = 7
WINDOW_LIMITS = {16: 13, 64: 49}


def refusal_proof(folder, task):
    """Runs one task of the refusal proof on a copy of the formal folder; returns sby's DONE line."""
    folder.mkdir()
    for name in ("store_wait.sby", "store_room_env.sv", "clock_gate_open.sv"):
        shutil.copy(ROOT / "tests" / "formal" / name, folder / name)
    shutil.copy(ROOT / "rtl" / "hte_store_queue.sv", folder / "hte_store_queue.sv")
    config = (folder / "store_wait.sby").read_text().replace("../../rtl/hte_store_queue.sv", "hte_store_queue.sv")
    (folder / "store_wait.sby").write_text(config)
    result = subprocess.run(["sby", "-f", "store_wait.sby", task], cwd=folder, capture_output=True, text=True,
                            timeout=900)
    done = [line for line in (result.stdout + result.stderr).splitlines() if "DONE" in line]
    return done[-1] if done else ""


def test_refusal_limits_in_the_proof():
    config = (ROOT / "tests" / "formal" / "store_wait.sby").read_text()
    for window, limit in WINDOW_LIMITS.items():
        assert (f"window{window}: chparam -set RUN_LIMIT {RUN_LIMIT} -set WINDOW {window} "
                f"-set WINDOW_LIMIT {limit} ") in config
    assert f"run_short: chparam -set RUN_LIMIT {RUN_LIMIT - 1} " in config
    for window, limit in WINDOW_LIMITS.items():
        assert f"-set WINDOW {window} -set WINDOW_LIMIT {limit - 1} " in config


def test_refusal_limits_hold(tmp_path):
    for window in WINDOW_LIMITS:
        assert "DONE (PASS" in refusal_proof(tmp_path / f"window{window}", f"window{window}")


def test_refusal_limits_one_lower_fail(tmp_path):
    for task in ["run_short"] + [f"window{window}_short" for window in WINDOW_LIMITS]:
        assert "DONE (FAIL" in refusal_proof(tmp_path / task, task), task
