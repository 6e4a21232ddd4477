"""Checks of the reference model against the standard and its own properties."""
import json
import subprocess
import sys
import time
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import bankmap, eqam_model, fec, gf128, interleaver, trellis  # noqa: E402

CASES = ROOT / "tests" / "cases"
DEPTH_CODES = sorted(bankmap.DEPTHS)


def case(name):
    return json.loads((CASES / name).read_text())


def random_payloads(count, seed):
    return np.random.default_rng(seed).integers(0, 256, (count, 187), dtype=np.uint8)


# Galois field and RS code

def test_field_polynomial_is_primitive():
    exponents = case("reed_solomon.json")["field_polynomial_exponents"]
    assert gf128.PRIMITIVE == sum(1 << e for e in exponents)
    assert len(set(gf128.EXP[:127].tolist())) == 127


def test_generator_matches_standard():
    printed = case("reed_solomon.json")["generator_coefficient_powers"]
    expected = [printed[f"x^{d}"] for d in range(5, -1, -1)]
    assert [gf128.log(c) for c in fec.GENERATOR] == expected


def test_check_symbols_sent_highest_degree_first():
    # x^5 mod g(x) is g(x) less its leading term, so a lone 1 in the last
    # information symbol must give the printed coefficients in send order
    info = np.zeros(fec.INFO_SYMBOLS, np.uint8)
    info[-1] = 1
    block = fec.rs_encode(info)[0]
    printed = case("reed_solomon.json")["generator_coefficient_powers"]
    expected = [gf128.power(printed[f"x^{d}"]) for d in range(4, -1, -1)]
    assert block[fec.INFO_SYMBOLS:fec.INFO_SYMBOLS + 5].tolist() == expected


@pytest.mark.parametrize("seed", [1, 2, 3])
def test_rs_codewords_have_zero_syndromes(seed):
    rs = case("reed_solomon.json")
    info = np.random.default_rng(seed).integers(0, 128, (40, 122), dtype=np.uint8)
    blocks = fec.rs_encode(info)
    assert blocks.shape == (40, rs["code"]["n"])
    for block in blocks:
        codeword = block[:127].tolist()
        for root in rs["generator_roots"]:
            assert gf128.evaluate(codeword, gf128.power(root)) == 0
        assert gf128.evaluate(codeword, gf128.power(rs["extension_root"])) == block[127]
    assert (blocks[:, :122] == info).all()


def test_rs_extension_detects_three_errors_in_data():
    info = np.random.default_rng(7).integers(0, 128, 122, dtype=np.uint8)
    block = fec.rs_encode(info)[0]
    block[[3, 50, 100]] ^= np.array([1, 2, 4], np.uint8)
    syndromes = [gf128.evaluate(block[:127].tolist(), gf128.power(r)) for r in range(1, 7)]
    syndromes[5] ^= int(block[127])
    assert any(syndromes)


# transport framing

def test_check_sequence_follows_the_polynomial():
    framing = case("framing.json")
    c = fec.check_sequence()
    assert len(c) == framing["check_sequence_length"]
    assert c[:8].tolist() == framing["check_sequence_start"]

    # characteristic polynomial g(x), so c[i+8] is the sum of c[i+e] over the lower terms
    lower = [e for e in framing["checksum_polynomial_exponents"] if e < 8]
    for i in range(len(c) - 8):
        assert c[i + 8] == np.bitwise_xor.reduce(c[[i + e for e in lower]])


def framed_blocks(packets):
    """1504-bit blocks of 187 bytes and the checksum that follows them."""
    stream = fec.frame_packets(packets).reshape(-1, 188)
    previous = np.zeros((len(stream), 187), np.uint8)
    previous[1:] = stream[:-1, 1:]
    return np.concatenate([previous, stream[:, :1]], axis=1)


@pytest.mark.parametrize("kind", ["null", "zero", "random", "mixed"])
def test_checksum_syndrome_is_sync_byte(kind):
    target = int(case("framing.json")["syndrome_of_valid_block"], 16)
    payloads = random_payloads(30, 11)
    packets = {
        "null": [eqam_model.NULL_PACKET] * 5,
        "zero": [bytes(188)] * 5,
        "random": [bytes([0x47]) + p.tobytes() for p in payloads],
        "mixed": [eqam_model.NULL_PACKET, bytes([0x47]) + payloads[0].tobytes(), bytes([0xFF] * 188)],
    }[kind]
    for block in framed_blocks(packets):
        assert fec.syndrome(np.unpackbits(block)) == target


def test_checksum_replaces_only_the_sync_byte():
    packets = [bytes([0x47]) + p.tobytes() for p in random_payloads(4, 3)]
    stream = fec.frame_packets(packets).reshape(-1, 188)
    for row, packet in zip(stream, packets):
        assert row[1:].tobytes() == packet[1:]


def test_checksum_sees_single_bit_errors():
    payload = random_payloads(1, 5)[0]
    good = fec.checksums(payload)[0]
    for position in range(0, 187 * 8, 37):
        bad = payload.copy()
        bad[position // 8] ^= 0x80 >> (position % 8)
        assert fec.checksums(bad)[0] != good


def test_null_packet_constant():
    assert eqam_model.NULL_PACKET[:4] == bytes([0x47, 0x1F, 0xFF, 0x10])
    assert eqam_model.NULL_PACKET[4:] == bytes([0xFF] * 184)
    assert eqam_model.FILL_BYTE == 0xFF


# interleaver and bank map

def test_depth_codes_match_control_words():
    standard = {row["control_word"]: (row["I"], row["J"]) for row in case("interleaver.json")["control_words"]}
    for code, (branches, cells, control) in bankmap.DEPTHS.items():
        assert standard[control] == (branches, cells)
        assert branches * cells == 128


@pytest.mark.parametrize("depth_code", DEPTH_CODES)
def test_bank_interleaver_equals_fifo(depth_code):
    symbols = np.random.default_rng(depth_code).integers(0, 128, 3 * 11264 + 5000, dtype=np.uint8)
    bank = interleaver.BankInterleaver(depth_code).run(symbols)
    fifo = interleaver.FifoInterleaver(depth_code).run(symbols)
    assert (bank == fifo).all()

    # closed form: input n leaves at n + 128*(n mod I)
    expected = np.zeros_like(symbols)
    destination = interleaver.output_slot(depth_code, np.arange(len(symbols)))
    inside = destination < len(symbols)
    expected[destination[inside]] = symbols[inside]
    assert (fifo == expected).all()


@pytest.mark.parametrize("depth_code", DEPTH_CODES)
def test_deinterleaver_inverts(depth_code):
    branches, _, _ = bankmap.depth(depth_code)
    symbols = np.random.default_rng(5).integers(0, 128, 40000, dtype=np.uint8)
    sent = interleaver.BankInterleaver(depth_code).run(symbols)
    back = interleaver.FifoInterleaver(depth_code, deinterleave=True).run(sent)
    delay = 128 * (branches - 1)
    assert (back[delay:] == symbols[:len(symbols) - delay]).all()


@pytest.mark.parametrize("depth_code, words", [(0, 960), (1, 476), (2, 234), (3, 113), (4, 53)])
def test_bank_map_fits(depth_code, words):
    branches, cells, _ = bankmap.depth(depth_code)
    bases = bankmap.base_words(depth_code)
    assert bases[-1] == words <= bankmap.BANK_WORDS
    assert (branches - 1) * cells - 1 < 128
    for branch in range(1, branches):
        last_word, lane = bankmap.address(depth_code, branch, branch * cells - 1)
        assert bases[branch] <= last_word < bases[branch + 1]
        assert 7 * lane + 6 <= 62


def test_bank_map_page_is_current():
    assert (ROOT / "doc" / "bank_map.rst").read_text() == bankmap.render()


# randomizer, trailer and frame

def test_randomizer_recursion():
    terms = case("randomizer.json")["recursion_terms"]
    start = int(case("randomizer.json")["initial_register"], 16)
    coefficient = {t["power_of_x"]: gf128.power(t["coefficient_power"]) for t in terms}
    s = fec.randomizer_sequence(2000).tolist()
    # outputs r2, r1, then r0 + r2 of the seed
    assert s[:3] == [start, start, start ^ start]
    for k in range(len(s) - 3):
        assert s[k + 3] == gf128.mul(coefficient[1], s[k + 1]) ^ gf128.mul(coefficient[0], s[k])


@pytest.mark.parametrize("qam256", [False, True])
def test_trailer_matches_standard(qam256):
    figures = case("frame_trailer.json")["qam256" if qam256 else "qam64"]
    if qam256:
        pattern = format(int(figures["sync_pattern_hex"], 16), "032b")
    else:
        pattern = figures["sync_pattern_bits"].replace(" ", "")
    for control in (1, 3, 5, 7, 9):
        bits = "".join(map(str, fec.trailer_bits(qam256, control)))
        assert len(bits) == figures["trailer_bits"]
        assert bits == pattern + format(control, "04b") + "0" * figures["zero_bits"]
    assert fec.frame_shape(qam256).blocks == figures["blocks_per_frame"]


def test_frame_group_counts():
    figures = case("trellis.json")
    assert fec.QAM64.frame_bits / figures["qam64"]["group_bits"] == 1921.5
    assert fec.QAM256.frame_bits / figures["qam256"]["group_bits"] == 2076
    assert fec.QAM256.full_groups == 2071
    assert trellis.determined_groups(fec.QAM64, fec.QAM64.slots) == 1921
    assert trellis.determined_groups(fec.QAM64, 2 * fec.QAM64.slots) == 3843
    assert trellis.determined_groups(fec.QAM256, fec.QAM256.slots) == 2076


def test_sync_groups_carry_the_trailer():
    control = bankmap.DEPTHS[2][2]
    slots = np.random.default_rng(9).integers(0, 128, fec.QAM256.slots, dtype=np.uint8)
    groups = trellis.frame_groups(fec.QAM256, control, slots)
    assert len(groups) == 2076
    trailer = fec.trailer_bits(True, control).reshape(5, 8)
    assert (groups[2071:][:, trellis.SYNC_256] == trailer).all()


# trellis coder

def punctured_stream(bits):
    register, out = 0, []
    for start in range(0, len(bits), 4):
        chunk, register = trellis.punctured(register, bits[start:start + 4])
        out += chunk
    return out


def test_punctured_impulse_response():
    figures = case("trellis.json")
    taps = {name: [int(b) for b in format(int(octal, 8), "05b")] for name, octal in figures["generators_octal"].items()}
    keep = {name: [int(b) for b in mask] for name, mask in figures["puncture"].items()}
    for offset in range(4):
        impulse = [0] * 16
        impulse[offset] = 1
        expected = []
        for t in range(16):
            lag = t - offset
            g1 = taps["G1"][lag] if 0 <= lag < 5 else 0
            g2 = taps["G2"][lag] if 0 <= lag < 5 else 0
            if keep["P1"][t % 4]:
                expected.append(g1)
            if keep["P2"][t % 4]:
                expected.append(g2)
        assert punctured_stream(impulse) == expected


def viterbi(received, length):
    """Hard-decision decoder of the rate 4/5 code, starting from state 0."""
    metric = {0: (0, [])}
    position = 0
    for t in range(length):
        wanted = 2 if t % 4 == 3 else 1
        chunk = received[position:position + wanted]
        position += wanted
        nxt = {}
        for register, (cost, path) in metric.items():
            for bit in (0, 1):
                g1, g2, after = trellis.convolve(register, bit)
                sent = [g1, g2] if wanted == 2 else [g2]
                total = cost + sum(a != b for a, b in zip(sent, chunk))
                if after not in nxt or total < nxt[after][0]:
                    nxt[after] = (total, path + [bit])
        metric = nxt
    return min(metric.values())[1]


def test_viterbi_recovers_input_through_errors():
    bits = np.random.default_rng(4).integers(0, 2, 200).tolist()
    coded = punctured_stream(bits)
    for position in (10, 120):
        coded[position] ^= 1
    assert viterbi(coded, len(bits)) == bits


def test_precoder_is_invertible():
    coder = trellis.TrellisCoder(False)
    rng = np.random.default_rng(8)
    w_bits, z_bits = rng.integers(0, 2, 64).tolist(), rng.integers(0, 2, 64).tolist()
    x_bits, y_bits = coder.precode(w_bits, z_bits)
    x0 = y0 = 0
    for w, z, x, y in zip(w_bits, z_bits, x_bits, y_bits):
        assert z == x ^ y ^ x0 ^ y0
        assert w == x ^ x0 ^ (z & (x0 ^ y0))
        x0, y0 = x, y


# a noiseless receiver, for the round trip

def decode_labels(qam256, labels):
    """Group bits (A then B) back from labels."""
    uncoded = trellis.UNCODED_256 if qam256 else trellis.UNCODED_64
    width = 19 if qam256 else 14
    step = 4 if qam256 else 3
    size = len(uncoded[0])
    labels = np.asarray(labels).reshape(-1, 5)
    groups = np.zeros((len(labels), 2 * width), np.uint8)
    u_bits = np.zeros((len(labels), 5), np.int64)
    v_bits = np.zeros((len(labels), 5), np.int64)
    for k, places in enumerate(uncoded):
        value = labels[:, k]
        v_bits[:, k] = value & 1
        for i, p in enumerate(places):
            groups[:, width + p] = (value >> (size - i)) & 1
            groups[:, p] = (value >> (2 * size + 1 - i)) & 1
        u_bits[:, k] = (value >> (size + 1)) & 1

    # G2 has a direct tap, so each input is G2 minus the taps on past inputs
    def invert(coded_rows):
        register, out = 0, []
        for row in coded_rows:
            chunk = []
            for g2 in (row[0], row[1], row[2], row[4]):
                bit = g2 ^ (register & 1) ^ ((register >> 1) & 1) ^ ((register >> 2) & 1) ^ ((register >> 3) & 1)
                register = ((register << 1) | bit) & 0xF
                chunk.append(bit)
            out.append(chunk)
        return np.array(out).reshape(-1)

    x_bits, y_bits = invert(u_bits), invert(v_bits)
    x0 = y0 = 0
    w_bits, z_bits = [], []
    for x, y in zip(x_bits, y_bits):
        z = x ^ y ^ x0 ^ y0
        w_bits.append(x ^ x0 ^ (z & (x0 ^ y0)))
        z_bits.append(z)
        x0, y0 = x, y
    coded = [0, step, 2 * step, 3 * step]
    groups[:, coded] = np.array(w_bits).reshape(-1, 4)
    groups[:, [width + c for c in coded]] = np.array(z_bits).reshape(-1, 4)
    return groups


def receive(qam256, depth_code, labels):
    """Framed stream bytes and trailers recovered from two whole frames of labels."""
    shape = fec.frame_shape(qam256)
    groups = decode_labels(qam256, labels)
    frames = 2
    if qam256:
        per_frame = groups[:frames * 2076].reshape(frames, 2076, 38)
        full = per_frame[:, :2071][:, :, trellis.ORDER_256].reshape(frames, -1)
        tail = per_frame[:, 2071:][:, :, trellis.SYNC_DATA_256].reshape(frames, -1)
        data = np.concatenate([full, tail], axis=1)
        trailers = per_frame[:, 2071:][:, :, trellis.SYNC_256].reshape(frames, -1)
    else:
        stream = groups[:, trellis.ORDER_64].reshape(-1)[:frames * shape.frame_bits].reshape(frames, -1)
        data, trailers = stream[:, :shape.data_bits], stream[:, shape.data_bits:]
    symbols = (data.reshape(-1, 7) << np.arange(6, -1, -1)).sum(axis=1).astype(np.uint8)
    symbols ^= np.tile(fec.randomizer_sequence(shape.slots), frames)

    branches, _, _ = bankmap.depth(depth_code)
    delay = 128 * (branches - 1)
    blocks = interleaver.FifoInterleaver(depth_code, deinterleave=True).run(symbols)[delay:]
    blocks = blocks[:len(blocks) // 128 * 128].reshape(-1, 128)
    return blocks, trailers


@pytest.mark.parametrize("qam256, depth_code", [(False, 4), (True, 4), (True, 2), (False, 3)])
def test_labels_decode_back_to_the_stream(qam256, depth_code):
    shape = fec.frame_shape(qam256)
    packets = eqam_model.random_packets(2 * shape.slots * 7 // 1504 + 2, 21)
    labels = eqam_model.encode_channel(qam256, depth_code, packets)["labels"]
    blocks, trailers = receive(qam256, depth_code, labels)
    control = bankmap.DEPTHS[depth_code][2]
    assert (trailers == fec.trailer_bits(qam256, control)).all()

    # RS blocks intact and carrying the framed stream
    expected = fec.rs_encode(fec.pack_symbols(fec.frame_packets(packets)))
    assert len(blocks) > 10
    assert (blocks == expected[:len(blocks)]).all()


@pytest.mark.parametrize("qam256", [False, True])
def test_label_widths(qam256):
    labels = eqam_model.encode_channel(qam256, 1, eqam_model.random_packets(30, 2))["labels"]
    assert max(labels) < (256 if qam256 else 64)
    assert len(labels) % 5 == 0


def test_label_count_covers_complete_blocks():
    result = eqam_model.encode_channel(True, 4, eqam_model.random_packets(51, 6))
    blocks = 51 * 1504 // 854
    slots = blocks * 128
    assert len(result["labels"]) == 5 * (2076 + (slots - 11264) * 7 // 38)
    assert len(result["need"]) == 51 * 47
    assert len(result["last"]) == 51 * 188


def test_labels_are_a_prefix_of_longer_runs():
    packets = eqam_model.random_packets(70, 12)
    short = eqam_model.encode_channel(False, 0, packets[:40])["labels"]
    long = eqam_model.encode_channel(False, 0, packets)["labels"]
    assert long[:len(short)] == short


def test_packet_length_is_checked():
    with pytest.raises(ValueError):
        eqam_model.encode_channel(True, 0, [bytes(187)])


# ideal encoder timing

@pytest.mark.parametrize("qam256", [False, True])
def test_need_is_non_decreasing(qam256):
    need = eqam_model.beat_need_symbols(qam256, 0, 47 * 400)
    assert need[0] == 0
    assert all(b >= a for a, b in zip(need, need[1:]))
    assert all(n % 5 == 0 for n in need)


@pytest.mark.parametrize("qam256", [False, True])
@pytest.mark.parametrize("depth_code", DEPTH_CODES)
def test_need_before_last(qam256, depth_code):
    beats = 47 * 200
    need = np.array(eqam_model.beat_need_symbols(qam256, depth_code, beats))
    last = np.array(eqam_model.byte_last_symbols(qam256, depth_code, 4 * beats)).reshape(-1, 4)
    assert (need[:, None] <= last).all()
    assert need.tolist() == eqam_model.beat_need_symbols(qam256, 4, beats)


@pytest.mark.parametrize("qam256, expected", [(False, 5 * (903 // 28) + 4), (True, 5 * (903 // 38) + 4)])
def test_last_of_first_byte_at_depth_4(qam256, expected):
    # bit 7 of byte 0 is bit 0 of RS symbol 1, which branch 1 delays by 128 slots
    assert eqam_model.byte_last_symbols(qam256, 4, 1) == [expected]


def test_need_of_a_beat_by_hand():
    # beat 100 starts at bit 3200, in RS block 3, symbol (3200 - 2562) // 7 = 91
    slot = 3 * 128 + 91
    assert eqam_model.beat_need_symbols(False, 0, 101)[100] == 5 * (7 * slot // 28)
    assert eqam_model.beat_need_symbols(True, 0, 101)[100] == 5 * (7 * slot // 38)


def test_need_beyond_the_first_frame():
    # the first beat in the second 64-QAM frame counts the 42 trailer bits
    need = eqam_model.beat_need_symbols(False, 0, 47 * 40)
    slots = np.array(eqam_model.rs_slot(32 * np.arange(len(need)))[0])
    k = int(np.argmax(slots >= fec.QAM64.slots))
    assert need[k] == 5 * ((7 * int(slots[k]) + 42) // 28)


# speed and command line

def test_sixteen_channels_are_fast():
    packets = eqam_model.random_packets(52, 13)
    start = time.perf_counter()
    for channel in range(16):
        result = eqam_model.encode_channel(True, channel % 5, packets)
        assert len(result["labels"]) >= 2076 * 5
    elapsed = time.perf_counter() - start
    print(f"16 channels of one 256-QAM frame in {elapsed:.2f} s")
    assert elapsed < 20


def test_command_line(tmp_path):
    out = tmp_path / "run"
    subprocess.run([sys.executable, "-m", "model.eqam_model", "--qam", "64", "--depth", "2",
                    "--packets", "12", "--seed", "4", "--out", str(out)], cwd=ROOT, check=True,
                   capture_output=True)
    labels = [int(line, 16) for line in (out / "labels.hex").read_text().split()]
    need = [int(line, 16) for line in (out / "need.hex").read_text().split()]
    expected = eqam_model.encode_channel(False, 2, eqam_model.random_packets(12, 4))
    assert labels == expected["labels"]
    assert need == expected["need"]


# testbench vectors of both builds

@pytest.mark.parametrize("package, folder", [("rtl/eqam_pkg.sv", "tb/vectors"),
                                             ("rtl/eqam16/eqam_pkg.sv", "tb/vectors16")])
def test_bench_vectors_are_current(tmp_path, package, folder):
    subprocess.run([sys.executable, "tb/gen_vectors.py", "--out", str(tmp_path), "--package", package,
                    "--only", "registers", "late", "reset_crossing"], cwd=ROOT, check=True, capture_output=True)
    for path in sorted(tmp_path.iterdir()):
        assert path.read_bytes() == (ROOT / folder / path.name).read_bytes(), path.name
