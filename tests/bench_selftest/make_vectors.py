import random
import shutil
import sys
from pathlib import Path

CORE_LINES = 300
MON_LINES = 80
HALF_PS = 444
MON_HALF_PS = 2000
FAST_MON_HALF_PS = 1000
RESET_END = 50           # first edge that samples rst_n high
GAP = range(150, 160)    # idle gap before the latency probe
TRAFFIC = range(60, 261)
LOAD = (170, 250)
IDLE = (270, 290)
PROBE = 160
NONE = 0xFFFFFFFF


def core_edge_ps(edge):
    return HALF_PS + 2 * HALF_PS * edge


def packet(write, unit, register, data):
    return (write << 31) | (unit << 27) | (register << 22) | ((data & 0x3FFF) << 8) | 0x5A


def build(rng, mon_half_ps=MON_HALF_PS):
    # CORE INPUTS
    rst_n = [0 if edge < RESET_END else 1 for edge in range(CORE_LINES)]
    fr_valid = [1 if edge in TRAFFIC and edge not in GAP else 0 for edge in range(CORE_LINES)]
    fr_data = [rng.getrandbits(512) for _ in range(CORE_LINES)]
    # packet words with the rsp_mode of their responses
    packets = {
        70: (packet(1, 2, 0x12, 0x155), 1),
        80: (packet(0, 8, 5, 0), 1),
        100: (packet(0, 8, 2, 1234), 2),
        101: (packet(0, 8, 3, 4321), 3),
        120: (packet(1, 3, 0x11, 7), 0),
        200: (packet(0, 8, 5, 0), 1),
        230: (packet(1, 15, 0x13, 3), 1),
        231: (packet(1, 15, 0x14, 1), 1),
    }

    # MONITOR INPUTS
    mon = []
    for line in range(MON_LINES):
        reset = 0 if line < 6 else 1
        valid = 1 if line >= 4 and rng.random() < 0.6 else 0
        mon.append((reset, valid, rng.randrange(8), rng.randrange(4096), rng.randrange(1024)))

    def observed_sum(edge):
        total = 0
        for line, (reset, valid, lane, index, sample) in enumerate(mon):
            if mon_half_ps * (2 * line + 1) >= core_edge_ps(edge):
                break
            if not reset:
                total = 0
            elif valid:
                total = (total + sample + index + 1000 * lane) & 0x3FFF
        return total

    # STAND-IN RESPONSE
    valid_stage = [0] * 6
    data_stage = [0] * 6
    response_stage = [(0, 0, 0)] * 11
    tick = 0
    record = (0, 0)
    next_index = 0
    running_sum = 0
    expected = []
    for edge in range(CORE_LINES):
        if not rst_n[edge]:
            valid_stage = [0] * 6
            data_stage = [0] * 6
            response_stage = [(0, 0, 0)] * 11
            tick, record, next_index = 0, (0, 0), 0
        else:
            valid_stage = [fr_valid[edge]] + valid_stage[:5]
            data_stage = [fr_data[edge] if fr_valid[edge] else 0] + data_stage[:5]
            word, mode = packets.get(edge, (0, 0))
            if edge in packets and word >> 27 & 15 == 8 and word >> 22 & 31 == 5 and not word >> 31:
                word = (word & ~(0x3FFF << 8)) | (observed_sum(edge) << 8)
            response_stage = [(1 if edge in packets else 0, word, mode)] + response_stage[:10]
            fire = tick >= 8 and tick % 4 == 0
            tick += 1
            if fire:
                record = (1, next_index)
                next_index += 1
            else:
                record = (0, record[1])
        lanes = []
        for lane in range(8):
            polarization = (data_stage[5] >> (128 * (lane // 2))) & ((1 << 128) - 1)
            pattern = int(f"{(0x11 * lane) & 0xFF:02x}" * 32, 16)
            lanes.append(((polarization << 128) | polarization) ^ pattern)
        rsp_valid, rsp_data, mode = response_stage[10]
        index = record[1] if record[0] else rng.randrange(4096)
        if rsp_valid and mode == 0:
            rsp_data = rng.getrandbits(32)
        if rsp_valid and mode >= 2:
            field = (rsp_data >> 8 & 0x3FFF) + running_sum
            running_sum = field if mode == 2 else 0
            rsp_data = (rsp_data & 0xFF) | (field & 0x3FFF) << 8 if mode == 3 else rng.getrandbits(32)
        expected.append(dict(mode=mode, check=1, ready=rst_n[edge], rsp_valid=rsp_valid, record_valid=record[0],
                             rsp_data=rsp_data, index=index, valid=[valid_stage[5]] * 8, lanes=lanes))

    # The first edges are left unchecked and filled with noise.
    for edge in range(3):
        expected[edge] = dict(mode=rng.randrange(4), check=0, ready=1, rsp_valid=1, record_valid=1,
                              rsp_data=rng.getrandbits(32), index=rng.randrange(4096),
                              valid=[1] * 8, lanes=[rng.getrandbits(256) for _ in range(8)])
    return rst_n, fr_valid, fr_data, packets, mon, expected


def core_in_line(rst_n, valid, cfg_valid, cfg_data, data):
    return f"{(rst_n << 546) | (valid << 545) | (cfg_valid << 544) | (cfg_data << 512) | data:0138x}"


def core_exp_line(entry):
    value = entry["mode"] << 2104 | entry["check"] << 2103 | entry["ready"] << 2102 | entry["rsp_valid"] << 2101
    value |= entry["record_valid"] << 2100 | entry["rsp_data"] << 2068 | entry["index"] << 2056
    value |= sum(bit << (2048 + lane) for lane, bit in enumerate(entry["valid"]))
    value |= sum(word << (256 * lane) for lane, word in enumerate(entry["lanes"]))
    return f"{value:0527x}"


def write(folder, rst_n, fr_valid, fr_data, packets, mon, expected, meta):
    folder.mkdir(parents=True, exist_ok=True)
    lines = []
    for edge in range(len(rst_n)):
        word = packets.get(edge, (0, 0))[0]
        lines.append(core_in_line(rst_n[edge], fr_valid[edge], 1 if edge in packets else 0, word, fr_data[edge]))
    (folder / "core_in.hex").write_text("\n".join(lines) + "\n")
    (folder / "core_exp.hex").write_text("\n".join(core_exp_line(entry) for entry in expected) + "\n")
    text = "\n".join(f"{(a << 26) | (b << 25) | (c << 22) | (d << 10) | e:07x}" for a, b, c, d, e in mon)
    (folder / "mon_in.hex").write_text(text + "\n")
    (folder / "meta.hex").write_text("\n".join(f"{word:08x}" for word in meta) + "\n")


def main():
    root = Path(sys.argv[1])
    rng = random.Random(7)
    rst_n, fr_valid, fr_data, packets, mon, expected = build(rng)
    meta = [len(rst_n), len(mon), *LOAD, *IDLE, PROBE, MON_HALF_PS]
    cases = {"clean": (expected, meta)}

    # Mode 3 response with its expected sum off by one
    wrong_sum = [dict(entry) for entry in expected]
    last = next(edge for edge, entry in enumerate(wrong_sum) if entry["check"] and entry["mode"] == 3)
    wrong_sum[last]["rsp_data"] += 1 << 8
    cases["wrong_sum"] = (wrong_sum, meta)

    no_figures = [len(rst_n), len(mon), NONE, NONE, NONE, NONE, NONE, MON_HALF_PS]
    cases["no_windows"] = (expected, no_figures)
    cases["lost_probe"] = (expected, [*meta[:6], 280, MON_HALF_PS])
    cases["too_long"] = (expected, [81921, len(mon), *meta[2:]])
    cases["too_many_mon"] = (expected, [len(rst_n), 81921, *meta[2:]])
    cases["no_monitor_clock"] = (expected, [*meta[:7], 0])
    cases["short_file"] = (expected, [len(rst_n) + 1, len(mon), *meta[2:]])
    cases["long_file"] = (expected, [len(rst_n) - 1, len(mon), *meta[2:]])

    for name, (lines, words) in cases.items():
        write(root / name, rst_n, fr_valid, fr_data, packets, mon, lines, words)

    # The same stimulus on a mon_clk of twice the rate changes the monitor sums. The vectors that
    # expect the sums of the specified clock must then fail.
    _, _, _, _, _, fast = build(random.Random(7), FAST_MON_HALF_PS)
    write(root / "fast_monitor", rst_n, fr_valid, fr_data, packets, mon, fast, [*meta[:7], FAST_MON_HALF_PS])
    write(root / "fast_monitor_wrong", rst_n, fr_valid, fr_data, packets, mon, expected,
          [*meta[:7], FAST_MON_HALF_PS])

    # A file written in another layout leaves its pad bits set.
    shutil.copytree(root / "clean", root / "shifted", dirs_exist_ok=True)
    text = (root / "shifted" / "core_exp.hex").read_text().split("\n")
    text[10] = "f" + text[10][1:]
    (root / "shifted" / "core_exp.hex").write_text("\n".join(text))


if __name__ == "__main__":
    main()
