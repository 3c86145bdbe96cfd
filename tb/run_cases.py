#!/usr/bin/env python3
"""Run top-level testbench cases in parallel and print one verdict line per case."""
import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time

RESULT = re.compile(r"^RESULT tb case=(\S+) (PASS|FAIL)(.*)$", re.M)


def run_case(binary, case_dir, log_dir, wall, flags, label=None):
    label = label or os.path.basename(os.path.normpath(case_dir))
    log = os.path.join(log_dir, label + ".log")
    command = [binary, "--case", case_dir, "--wall", str(wall)] + flags
    start = time.time()
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        try:
            code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=wall + 120).returncode
        except subprocess.TimeoutExpired:
            code = "time-out"
    with open(log, errors="replace") as handle:
        text = handle.read()
    found = RESULT.findall(text)
    if code == "time-out":
        line = f"RESULT tb case={label} FAIL reason=wall-time-out after {time.time() - start:.0f} s"
    elif not found:
        line = f"RESULT tb case={label} FAIL reason=no-verdict exit={code}"
    else:
        name, verdict, rest = found[-1]
        line = f"RESULT tb case={name} {verdict}{rest}"
        if (verdict == "PASS") != (code == 0):
            line = f"RESULT tb case={name} FAIL reason=exit-{code}-disagrees-with-{verdict}{rest}"
    return label, line, text


def knots_of(case_dir):
    try:
        with open(os.path.join(case_dir, "case.json")) as handle:
            return int(json.load(handle).get("knots", 17))
    except (OSError, ValueError):
        return 17


def copy_case(source, destination):
    if os.path.exists(destination):
        shutil.rmtree(destination)
    shutil.copytree(source, destination)


def rewrite_first_content_line(path, change):
    with open(path) as handle:
        lines = handle.readlines()
    for i, line in enumerate(lines):
        if line.strip() and not line.startswith("#"):
            lines[i] = change(line)
            break
    with open(path, "w") as handle:
        handle.writelines(lines)


def corrupt_word(line):
    # flip bit 0 of header byte 0 (link and version) in the first packet, which any design sends
    # right, so the mismatch shows whatever else differs
    fields = line.rstrip("\n").split(" ")
    value = int(fields[2], 16)
    fields[2] = "%07X" % (value ^ (1 << 16))
    return " ".join(fields) + "\n"


def first_header_byte(path):
    with open(path) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                return (int(line.split(" ")[2], 16) >> 16) & 0xFF
    return 0


def packet_lines(path):
    with open(path) as handle:
        lines = handle.readlines()
    head = [line for line in lines if line.startswith("#") or not line.strip()]
    return head, [line for line in lines if line.strip() and not line.startswith("#")]


def summary_of(lines):
    """The counts of the expected summary that follow from the packet headers."""
    summary = {"rows": 0, "invalid": 0, "flagged": 0, "span": 0, "stripe_end": 0, "group_a_out": 0,
               "group_b_out": 0, "mask_or": 0}
    for line in lines:
        words = [int(w, 16) for w in line.split()[2:14]]
        header = b"".join((w & 0xFFFFFF).to_bytes(3, "big") for w in words)
        flags = header[1]
        summary["rows"] += 1
        for bit, key in ((0, "invalid"), (1, "group_a_out"), (2, "group_b_out"), (3, "span"),
                         (4, "stripe_end"), (5, "flagged")):
            summary[key] += flags >> bit & 1
        summary["mask_or"] |= header[24] << 8 | header[25]
    return summary


def rewrite_expect_a(directory, change):
    path = os.path.join(directory, "expect_a.txt")
    head, lines = packet_lines(path)
    lines = change(lines)
    with open(path, "w") as handle:
        handle.writelines(head + lines)
    case_path = os.path.join(directory, "case.json")
    with open(case_path) as handle:
        case = json.load(handle)
    case["rows_expected"]["a"] = len(lines)
    case["expected"]["a"].update(summary_of(lines))
    keys = {tuple(line.split()[:2]) for line in lines}
    invalid_path = os.path.join(directory, "invalid_a.txt")
    head, invalid = packet_lines(invalid_path)
    with open(invalid_path, "w") as handle:
        handle.writelines(head + [line for line in invalid if tuple(line.split()[:2]) in keys])
    with open(case_path, "w") as handle:
        json.dump(case, handle, indent=1)


def edit_case_json(directory, change):
    path = os.path.join(directory, "case.json")
    with open(path) as handle:
        case = json.load(handle)
    change(case)
    with open(path, "w") as handle:
        json.dump(case, handle, indent=1)


def selftests(source, log_dir):
    """Bad copies of a case, each with the verdict text that its run must show."""
    root = os.path.join(log_dir, "selftest")
    os.makedirs(root, exist_ok=True)
    tests = []

    d = os.path.join(root, "corrupt_expected_word")
    copy_case(source, d)
    sent = first_header_byte(os.path.join(d, "expect_a.txt"))
    rewrite_first_content_line(os.path.join(d, "expect_a.txt"), corrupt_word)
    tests.append((d, ["--smoke", "1"],
                   "header byte 0 (link and version) expected %02X got %02X" % (sent ^ 1, sent)))

    d = os.path.join(root, "extra_row")
    copy_case(source, d)
    rewrite_expect_a(d, lambda lines: lines[1:])
    tests.append((d, ["--smoke", "1"], "extra=1 "))

    d = os.path.join(root, "rows_out_of_order")
    copy_case(source, d)
    rewrite_expect_a(d, lambda lines: [lines[1], lines[0]] + lines[2:])
    tests.append((d, ["--smoke", "2"], "out_of_order=1 "))

    d = os.path.join(root, "summary_disagrees")
    copy_case(source, d)
    edit_case_json(d, lambda case: case["expected"]["a"].update(rows=case["expected"]["a"]["rows"] + 1))
    tests.append((d, ["--smoke", "1"], "disagrees with the expected summary"))

    d = os.path.join(root, "clock_event_without_stop")
    copy_case(source, d)
    edit_case_json(d, lambda case: case["events"].append({"period": 3, "kind": "clock_stop", "group": "b"}))
    tests.append((d, ["--smoke", "1"], "disagrees with the clock events"))

    d = os.path.join(root, "unparsed_register_line")
    copy_case(source, d)
    with open(os.path.join(d, "regs.txt"), "a") as handle:
        handle.write("W 0200\n")
    tests.append((d, [], "reason=case-files"))

    d = os.path.join(root, "missing_expect_file")
    copy_case(source, d)
    os.remove(os.path.join(d, "expect_b.txt"))
    tests.append((d, [], "reason=case-files"))

    d = os.path.join(root, "short_detector_file")
    copy_case(source, d)
    with open(os.path.join(d, "det_b.txt")) as handle:
        lines = handle.readlines()
    with open(os.path.join(d, "det_b.txt"), "w") as handle:
        handle.writelines(lines[:-1])
    tests.append((d, [], "reason=case-files"))
    return tests


def reset_selftests(cases, log_dir):
    """Bad copies of the reset, relock and register cases, for those among the cases run."""
    by_name = {os.path.basename(os.path.normpath(c)): c for c in cases}
    root = os.path.join(log_dir, "selftest")
    os.makedirs(root, exist_ok=True)
    tests = []

    def copy(name, label):
        d = os.path.join(root, label)
        copy_case(by_name[name], d)
        return d

    if "link_reset_midrow" in by_name:
        d = copy("link_reset_midrow", "rows_not_sent_disagrees")
        edit_case_json(d, lambda case: case["counters"].update(rows_not_sent=[[2, 2], [3, 3]]))
        tests.append((d, [], "counter ROWS_NOT_SENT A: 3 (case: 2 to 2) (wrong)"))

        d = copy("link_reset_midrow", "gap_narrower")
        edit_case_json(d, lambda case: case["rows_allowed_missing"][0].update(last=case["rows_allowed_missing"][0]["last"] - 1))
        tests.append((d, [], "failure: rows missing"))
    if "reset_det_a" in by_name:
        d = copy("reset_det_a", "alternative_removed")
        for link in "ab":
            os.remove(os.path.join(d, f"alternative_{link}.txt"))
        tests.append((d, [], "failure: mismatching words"))
    if "reset_core" in by_name:
        d = copy("reset_core", "first_access_reply")
        edit_case_json(d, lambda case: case["events"][1]["after"].update(rdata=0x41534D30))
        tests.append((d, [], "first access after the reset: wrong reply"))

        d = copy("reset_core", "reset_status_expected_ok")
        edit_case_json(d, lambda case: case["events"][0]["during"].update(error=0))
        tests.append((d, [], "access during the reset: wrong reply"))
    if "stripe_boundary" in by_name:
        # the INVALID rows at the stripe end leave about 60 us after their LAST, so a tighter
        # deadline must catch them
        d = copy("stripe_boundary", "deadline_tightened")
        tests.append((d, ["--deadline", "50"], "failure: rows left more than 50 us after LAST"))
    if "both_groups_down" in by_name:
        d = copy("both_groups_down", "rows_skipped_disagrees")
        edit_case_json(d, lambda case: case["counters"].update(rows_skipped=[4, 4]))
        tests.append((d, [], "counter ROWS_SKIPPED: 5 (case: 4 to 4) (wrong)"))
    if "capture_two_groups" in by_name:
        # the line CRC field of record 3 of slot 1, so both the SDRAM check and the readout see it
        d = copy("capture_two_groups", "capture_crc_field")
        rewrite_capture_byte(os.path.join(d, "capture_1.txt"), 3, 12)
        tests.append((d, [], "failure: capture records in the SDRAM differ from the model"))

        d = copy("capture_two_groups", "capture_status_running")
        edit_case_json(d, lambda case: case["capture"].update(status=2))
        tests.append((d, [], "failure: CAPTURE_STATUS differs from the case"))
    if "capture_relock" in by_name:
        d = copy("capture_relock", "capture_no_gap")
        os.remove(os.path.join(d, "capture_1.txt"))
        shutil.copy(os.path.join(by_name["capture_relock"], "capture_0.txt"), os.path.join(d, "capture_1.txt"))
        tests.append((d, [], "failure: capture records read over Ethernet differ from the model"))
    if "clipped_rows_skipped" in by_name:
        d = copy("clipped_rows_skipped", "skipped_count_one_less")
        edit_case_json(d, lambda case: case["counters"].update(rows_skipped=[21, 21]))
        tests.append((d, [], "(case: 21 to 21) (wrong)"))
    if "skew_allowance" in by_name:
        d = copy("skew_allowance", "invalid_count_one_less")
        edit_case_json(d, lambda case: case["counters"].update(rows_invalid=[3, 3]))
        tests.append((d, [], "counter ROWS_INVALID: 4 (case: 3 to 3) (wrong)"))

        # The INVALID rows wait for the lagging group and end about 58.6 us after their LAST
        d = copy("skew_allowance", "skew_deadline_tightened")
        tests.append((d, ["--deadline", "55"], "failure: rows left more than 55 us after LAST"))

        # Row 19, the latest at 58.6 us, taken out of link A's expect file still has its deadline
        d = copy("skew_allowance", "extra_row_timed")
        rewrite_expect_a(d, lambda lines: [line for line in lines if line.split()[1] != "19"])
        tests.append((d, ["--deadline", "55"], "link A: sid 801 row 19 ended"))
    if "span" in by_name:
        d = copy("span", "span_rows_one_less")
        edit_case_json(d, lambda case: case.setdefault("counters", {}).update(span_rows=[9, 9]))
        tests.append((d, [], "counter SPAN_ROWS: 10 (case: 9 to 9) (wrong)"))
    if "register_paths" in by_name:
        d = copy("register_paths", "register_read_wrong")
        with open(os.path.join(d, "regs.txt"), "a") as handle:
            handle.write("R 0000 41534d30 ffffffff\n")
        tests.append((d, [], "read 0000 gave error=0 rdata=41534D31, expected error=0 rdata=41534D30"))

        d = copy("register_paths", "refusal_expected")
        with open(os.path.join(d, "regs.txt"), "a") as handle:
            handle.write("WE 0800 00000000 00000001\n")
        tests.append((d, [], "write 0800 gave error=0 rdata=00000000, expected error=1"))
    return tests


def host_selftests(cases, log_dir):
    """Bad copies of the cases that run over Ethernet, for those among the cases run."""
    by_name = {os.path.basename(os.path.normpath(c)): c for c in cases}
    root = os.path.join(log_dir, "selftest")
    os.makedirs(root, exist_ok=True)
    tests = []

    def copy(name, label):
        d = os.path.join(root, label)
        copy_case(by_name[name], d)
        return d

    if "identity" in by_name:
        d = copy("identity", "reply_frame_damaged")
        tests.append((d, ["--damage-tx", "30"], "host: bad FCS"))

        d = copy("identity", "sys_status_expected_other")
        edit_case_json(d, lambda case: case["end_reads"][0].update(rdata=0x17))
        tests.append((d, [], "end read of 0906 gave a wrong reply"))
    if "sys_reset" in by_name:
        d = copy("sys_reset", "sys_reset_twice")
        edit_case_json(d, lambda case: case["resets"].update(sys=2))
        tests.append((d, [], "entered reset 1 times, the case says 2"))
    if "repeat_reset" in by_name:
        d = copy("repeat_reset", "repeat_expected_refused")
        edit_case_json(d, lambda case: case["host_commands"][0]["reply"].update(status=1))
        tests.append((d, [], "status 0, expected 1"))
    if "host_restart" in by_name:
        d = copy("host_restart", "dropped_command_expected_answered")
        edit_case_json(d, lambda case: case["host_commands"][1].update(reply={"status": 0}))
        tests.append((d, [], "at period 8: no reply"))

    def command(case, period, opcode, second_host=False):
        return next(h for h in case["host_commands"] if h["period"] == period and h["opcode"] == opcode and
                    h.get("second_host", False) == second_host)

    def expect(name, label, period, opcode, change, must_show, second_host=False):
        d = copy(name, label)
        with open(os.path.join(d, "case.json")) as f:
            reply = command(json.load(f), period, opcode, second_host)["reply"]
        edit_case_json(d, lambda case: change(command(case, period, opcode, second_host)["reply"]))
        tests.append((d, [], must_show(reply)))

    # A wrong expectation in each session case, caught at its own command
    if "session_restart" in by_name:
        expect("session_restart", "last_sequence_of_reading_command", 11, 1,
               lambda reply: reply.update(words=[1]), lambda reply: "at period 11: read data differ from the case")
        expect("session_restart", "restart_open_taken_at_once", 9, 4, lambda reply: reply.update(opens=1),
               lambda reply: "at period 9: 2 opens, expected 1")
    if "session_repeated_open" in by_name:
        expect("session_repeated_open", "repeated_open_moves_session", 6, 4,
               lambda reply: reply.update(session=reply["session"] % 0xFFFF + 1),
               lambda reply: f"at period 6: session {reply['session']}, expected {reply['session'] % 0xFFFF + 1}")
        expect("session_repeated_open", "capture_start_run_again", 11, 2, lambda reply: reply.update(status=1),
               lambda reply: "at period 11: status 0, expected 1")
    if "session_stale_command" in by_name:
        expect("session_stale_command", "stale_capture_start_run", 10, 2, lambda reply: reply.update(status=0),
               lambda reply: "at period 10: status 9, expected 0")
        expect("session_stale_command", "stale_opcode_checked_first", 11, 7, lambda reply: reply.update(status=6),
               lambda reply: "at period 11: status 9, expected 6")
    if "session_takeover" in by_name:
        expect("session_takeover", "first_host_still_served", 9, 1, lambda reply: reply.update(status=0),
               lambda reply: "at period 9: status 9, expected 0")
        expect("session_takeover", "second_host_joins_session", 8, 4,
               lambda reply: reply.update(session=reply["session"] - 1),
               lambda reply: f"from the second host: session {reply['session']}, expected {reply['session'] - 1}",
               second_host=True)
    if "session_power_cycle" in by_name:
        expect("session_power_cycle", "power_on_session_from_one", 45, 4, lambda reply: reply.update(session=1),
               lambda reply: f"at period 45: session {reply['session']}, expected 1")
        d = copy("session_power_cycle", "power_cycle_left_out")
        edit_case_json(d, lambda case: case.update(events=[]))
        tests.append((d, [], "at period 44: status 0, expected 9"))
    return tests


def statistics_selftests(cases, log_dir):
    """Bad copies of the histogram and relock cases, for those among the cases run."""
    by_name = {os.path.basename(os.path.normpath(c)): c for c in cases}
    root = os.path.join(log_dir, "selftest")
    os.makedirs(root, exist_ok=True)
    tests = []

    def copy(name, label):
        d = os.path.join(root, label)
        copy_case(by_name[name], d)
        return d

    if "histogram" in by_name:
        d = copy("histogram", "histogram_bin_changed")
        path = os.path.join(d, "histogram.txt")
        with open(path) as handle:
            lines = handle.readlines()
        for i, line in enumerate(lines):
            fields = line.split()
            if fields and fields[0] == "5":
                fields[256] = "%x" % (int(fields[256], 16) + 1)
                lines[i] = " ".join(fields) + "\n"
        with open(path, "w") as handle:
            handle.writelines(lines)
        tests.append((d, [], "failure: histogram bins differ from the model"))

        d = copy("histogram", "refused_read_expected_ok")
        edit_case_json(d, lambda case: case["accesses"][1].update(status=0))
        tests.append((d, [], "got a wrong reply"))
    if "histogram" in by_name:
        d = copy("histogram", "histogram_called_saturating")
        edit_case_json(d, lambda case: case["histogram"].update(saturating=True))
        tests.append((d, [], "failure: histogram bins differ from SATURATED"))
    if "histogram_det_reset" in by_name:
        d = copy("histogram_det_reset", "reset_line_held_bytes")
        edit_case_json(d, lambda case: case["reset_line"].update(held_bytes=4))
        tests.append((d, [], "failure: saturation counts differ from the case"))
    if "status_leds" in by_name:
        def edit_leds(case, kind, name, change):
            change(next(entry for entry in case["leds"][kind] if entry["name"] == name))

        d = copy("status_leds", "led_lit_in_reset")
        edit_case_json(d, lambda case: edit_leds(case, "steps", "reset_n low", lambda step: step.update(value=1)))
        tests.append((d, [], "failure: LED step reset_n low: LED 0 wrong"))

        d = copy("status_leds", "led_heartbeat_count")
        edit_case_json(d, lambda case: edit_leds(case, "heartbeats", "sys heartbeat rising",
                                                 lambda load: load.update(cycles=load["cycles"] - 10)))
        tests.append((d, [], "failure: LED 14 heartbeat toggled at the wrong count"))
    if "relock_a" in by_name:
        d = copy("relock_a", "relock_limit_lower")
        edit_case_json(d, lambda case: case["relock"].update(limit_lines=3))
        tests.append((d, [], "failure: relock took more lines than the limit"))

        d = copy("relock_a", "saturation_disagrees")
        edit_case_json(d, lambda case: case["saturated"].__setitem__(0, case["saturated"][0] + 1))
        tests.append((d, [], "failure: saturation counts differ from the case"))
    if "relock_b" in by_name:
        d = copy("relock_b", "relock_other_group")
        edit_case_json(d, lambda case: case["relock"].update(group="a"))
        tests.append((d, [], "failure: rows of the running group flagged"))
    if "relock_a_line_rate" in by_name:
        # the loss row's packet without the group replaced by its expected packet, so that the
        # flagged pixels after the fetch boundary match neither
        d = copy("relock_a_line_rate", "loss_packet_kept")
        with open(os.path.join(d, "case.json")) as handle:
            loss = json.load(handle)["loss_rows"][0]
        _, expected = packet_lines(os.path.join(d, "expect_a.txt"))
        head, losses = packet_lines(os.path.join(d, "loss_a.txt"))
        kept = [line for line in expected if line.split()[:2] == [str(loss["sid"]), str(loss["row"])]]
        with open(os.path.join(d, "loss_a.txt"), "w") as handle:
            handle.writelines(head + kept)
        tests.append((d, [], "breaks the fetch boundary rule for the loss of group A"))

        d = copy("relock_a_line_rate", "restart_handshakes_twice")
        edit_case_json(d, lambda case: case["restart_handshakes"].update(a=2))
        tests.append((d, [], "handshakes done (case: 2)"))
    if "relock_b_line_rate" in by_name:
        d = copy("relock_b_line_rate", "loss_row_other_group")
        edit_case_json(d, lambda case: case["loss_rows"][0].update(group="a"))
        tests.append((d, [], "breaks the fetch boundary rule for the loss of group A"))
    if "relock_b_header_cut_k21" in by_name:
        # 20 extra cycles before half B's first quad put its loss after every fetch of half A
        d = copy("relock_b_header_cut_k21", "loss_halves_apart")
        edit_case_json(d, lambda case: case["loss_rows"][0]["extra_cycles"].update(b=[[0, 20]]))
        tests.append((d, [], "loss cycles of the halves do not meet"))
    if "relock_bad_headers" in by_name:
        d = copy("relock_bad_headers", "search_without_bad_headers")
        edit_case_json(d, lambda case: case["relock"].update(relock_lines=case["relock"]["relock_lines"] - 3,
                                                             first_readable_period=case["relock"]
                                                             ["first_readable_period"] - 3))
        tests.append((d, [], "failure: relock time differs from the model"))
    return tests
def origin_selftests(cases, log_dir):
    """A copy of rotation_reverse that states a walk up, for the direction check of the column origin."""
    by_name = {os.path.basename(os.path.normpath(c)): c for c in cases}
    if "rotation_reverse" not in by_name:
        return []
    d = os.path.join(log_dir, "selftest", "origin_walk_reversed")
    copy_case(by_name["rotation_reverse"], d)
    edit_case_json(d, lambda case: case["column_origin_walks"][0].update(direction="up"))
    return [(d, [], "against a walk up")]


def rewrite_capture_byte(path, number, offset):
    with open(path) as handle:
        lines = handle.readlines()
    for i, line in enumerate(lines):
        fields = line.split()
        if line.startswith("#") or int(fields[0]) != number:
            continue
        data = bytearray.fromhex(fields[2])
        data[offset] ^= 0x01
        fields[2] = data.hex()
        lines[i] = " ".join(fields) + "\n"
    with open(path, "w") as handle:
        handle.writelines(lines)


def strip_smoke(flags):
    out = []
    skip = False
    for f in flags:
        if skip:
            skip = False
        elif f == "--smoke":
            skip = True
        else:
            out.append(f)
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", required=True, help="image with K = 17")
    parser.add_argument("--binary-k21", help="image with K = 21")
    parser.add_argument("--log-dir", required=True)
    parser.add_argument("--wall", type=float, default=1500)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--selftest-only", action="store_true")
    parser.add_argument("rest", nargs=argparse.REMAINDER)
    args = parser.parse_args()

    # -- testbench flags -- case directories
    rest = args.rest
    if rest and rest[0] == "--":
        rest = rest[1:]
    if "--" not in rest:
        parser.error("expected '-- FLAGS -- CASES'")
    split = rest.index("--")
    flags, cases = rest[:split], rest[split + 1:]
    os.makedirs(args.log_dir, exist_ok=True)
    binaries = {17: os.path.abspath(args.binary)}
    if args.binary_k21:
        binaries[21] = os.path.abspath(args.binary_k21)

    if not cases:
        print("RESULT tb FAIL reason=no-cases-found")
        print("SUMMARY top-level simulation: 0 passed, 1 failed")
        return 1

    jobs = []
    if not args.selftest_only:
        jobs += [(case, flags, None, None) for case in cases]
    if args.selftest:
        # the bad copies of the packet checks need a case with rows
        with_rows = [c for c in cases if packet_lines(os.path.join(c, "expect_a.txt"))[1]] or cases
        smallest = min(with_rows, key=lambda c: sum(os.path.getsize(os.path.join(c, f)) for f in os.listdir(c)))
        bad_copies = (selftests(smallest, args.log_dir) + reset_selftests(cases, args.log_dir) +
                      statistics_selftests(cases, args.log_dir) + host_selftests(cases, args.log_dir) +
                      origin_selftests(cases, args.log_dir))
        for directory, extra, must_show in bad_copies:
            label = "selftest_" + os.path.basename(directory)
            case_flags = strip_smoke(flags) + extra
            jobs.append((directory, case_flags, label, must_show))

    passed = failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        # a case for a knot count without its own image runs on the K = 17 one and fails there
        futures = {pool.submit(run_case, binaries.get(knots_of(case), binaries[17]), case, args.log_dir, args.wall,
                               case_flags, label): must_show
                   for case, case_flags, label, must_show in jobs}
        for future in concurrent.futures.as_completed(futures):
            must_show = futures[future]
            label, line, text = future.result()
            if must_show is None:
                ok = " PASS" in line.split("case=")[1][:200] and "FAIL" not in line
                print(line, flush=True)
            else:
                # a bad input passes the self-test only if its run fails for the planted reason
                ok = " FAIL" in line and (must_show in line or must_show in text)
                print(f"RESULT tb selftest={label} {'PASS' if ok else 'FAIL'} (bad input gave: {line})", flush=True)
            if not ok:
                for tail in [t for t in text.splitlines() if not t.startswith("RESULT")][-25:]:
                    print("    " + tail)
            passed += ok
            failed += not ok
    print(f"SUMMARY top-level simulation: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
