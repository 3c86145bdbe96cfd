// Self-check of the link decoder and row checker on synthetic pin streams
#include <cstdio>
#include <string>
#include <vector>

#include "tb_link.h"

namespace {

constexpr uint64_t kHalfPeriodPs = 2083;

// Frame nibbles and both CRCs around packet bytes
Packet pack(uint16_t sid, uint32_t row, uint8_t* bytes) {
    uint16_t header_crc = crc16_ccitt(bytes, 32);
    bytes[32] = header_crc >> 8;
    bytes[33] = header_crc & 0xFF;
    uint16_t payload_crc = crc16_ccitt(bytes + 36, 1920);
    bytes[1956] = payload_crc >> 8;
    bytes[1957] = payload_crc & 0xFF;
    Packet p;
    p.sid = sid;
    p.row = row;
    for (int w = 0; w < PACKET_WORDS; w++) {
        unsigned frame = w == 0 ? 0xC : (w == PACKET_WORDS - 1 ? 0x6 : 0x4);
        p.words[w] = frame << 24 | bytes[3 * w] << 16 | bytes[3 * w + 1] << 8 | bytes[3 * w + 2];
    }
    return p;
}

void unpack(const Packet& p, uint8_t* bytes) {
    for (int n = 0; n < PACKET_WORDS * 3; n++) bytes[n] = packet_byte(p.words, n);
}

// A row of link A in production when group A goes down at `boundary`: the packet with the group
// included, the one built without it, and the one that the rule allows, with `mask` added bits
struct LossRows {
    Packet included, left_out, got;
};

bool uses_group_a(int k) {
    int xn = k + 8, q = xn / 240, s = xn - 240 * q;
    return q <= 7 || (q == 8 && s < 12);
}

LossRows loss_rows(int boundary, unsigned extra_mask = 0) {
    LossRows r;
    uint8_t in[PACKET_WORDS * 3] = {}, out[PACKET_WORDS * 3] = {}, got[PACKET_WORDS * 3] = {};
    in[0] = 1 << 1;
    in[7] = 9;
    for (int n = 0; n < 1920; n++) in[36 + n] = (uint8_t)(1 + n % 251);
    r.included = pack(0, 9, in);
    unpack(r.included, out);
    out[1] = 0x22;
    for (int n = 0; n < 1920; n++)
        if (uses_group_a(n)) out[36 + n] = 0;
    unsigned all = beamlets_from_quad(0, 0) & 0xFF;
    out[24] = all >> 8;
    out[25] = all & 0xFF;
    r.left_out = pack(0, 9, out);
    unpack(r.included, got);
    for (int n = 4 * boundary; n < 1920; n++) got[36 + n] = out[36 + n];
    unsigned mask = (beamlets_from_quad(0, boundary) & 0xFF) | extra_mask;
    got[1] = mask ? 0x20 : 0;
    got[24] = mask >> 8;
    got[25] = mask & 0xFF;
    r.got = pack(0, 9, got);
    return r;
}

Packet make_packet(int link, uint16_t sid, uint32_t row, int seed) {
    uint8_t bytes[PACKET_WORDS * 3] = {};
    bytes[0] = 1 << 1 | link;
    bytes[2] = sid >> 8;
    bytes[3] = sid & 0xFF;
    for (int n = 0; n < 4; n++) bytes[4 + n] = row >> (24 - 8 * n);
    uint16_t header_crc = crc16_ccitt(bytes, 32);
    bytes[32] = header_crc >> 8;
    bytes[33] = header_crc & 0xFF;
    for (int n = 0; n < 1920; n++) bytes[36 + n] = (uint8_t)(n * 7 + seed * 13 + row);
    uint16_t payload_crc = crc16_ccitt(bytes + 36, 1920);
    bytes[1956] = payload_crc >> 8;
    bytes[1957] = payload_crc & 0xFF;

    Packet p;
    p.sid = sid;
    p.row = row;
    for (int w = 0; w < PACKET_WORDS; w++) {
        unsigned frame = w == 0 ? 0xC : (w == PACKET_WORDS - 1 ? 0x6 : 0x4);
        p.words[w] = frame << 24 | bytes[3 * w] << 16 | bytes[3 * w + 1] << 8 | bytes[3 * w + 2];
    }
    return p;
}

// Drives one link's pins bit by bit, as the ODDRX2F pairs would
struct PinStream {
    LinkDecoder& decoder;
    uint64_t now = 10000;
    int clock = 0;
    long bit = 0;

    void send_bit(int frame, unsigned data, int clock_level) {
        if (clock_level != clock || bit == 0) {
            clock = clock_level;
            decoder.observe_clock(now, clock);
        }
        uint64_t next = now + kHalfPeriodPs;
        if (decoder.sample_time() != UINT64_MAX && decoder.sample_time() < next) decoder.sample(now, frame, data);
        now = next;
        bit++;
    }

    // phase shifts the word against the clock pattern, which a transmitter never does
    void send_word(uint32_t word, int phase = 0) {
        for (int b = 0; b < 4; b++) {
            unsigned data = 0;
            for (int pair = 0; pair < 6; pair++) data |= ((word >> (4 * pair + 3 - b)) & 1) << pair;
            send_bit((word >> (27 - b)) & 1, data, ((b + phase) % 2) == 0);
        }
    }

    void idle(int words, uint32_t data = 0) {
        for (int i = 0; i < words; i++) send_word(data);
    }

    void send(const Packet& p) {
        for (uint32_t w : p.words) send_word(w);
        idle(2);
    }
};

int failures = 0;
int checks = 0;

void expect(bool condition, const std::string& what) {
    checks++;
    if (!condition) {
        failures++;
        std::printf("FAILED: %s\n", what.c_str());
    }
}

struct Bench {
    std::vector<Packet> expected;
    std::vector<AllowedMissing> allowed;
    RowChecker checker;
    LinkDecoder decoder;
    PinStream pins;

    Bench(std::vector<Packet> packets, std::vector<AllowedMissing> allowed_rows = {})
        : expected(std::move(packets)), allowed(std::move(allowed_rows)), checker(0, expected, allowed, 0, 0, 4),
          decoder(checker), pins{decoder} {
        pins.idle(4);
    }
};

}  // namespace

int main() {
    std::vector<Packet> rows;
    for (uint32_t r = 0; r < 3; r++) rows.push_back(make_packet(0, 5, r, 1));

    {
        Bench b(rows);
        for (const Packet& p : rows) b.pins.send(p);
        b.checker.finish();
        expect(b.checker.counts.rows_exact == 3 && b.checker.counts.framing_errors == 0 &&
                   b.checker.counts.missing == 0 && b.checker.counts.header_crc_bad == 0 &&
                   b.checker.counts.payload_crc_bad == 0,
               "three good packets decode exactly");
    }
    {
        Bench b(rows);
        Packet wrong = rows[1];
        wrong.words[100] ^= 0x10;
        b.pins.send(rows[0]);
        b.pins.send(wrong);
        b.pins.send(rows[2]);
        b.checker.finish();
        expect(b.checker.counts.mismatched_words == 1 && b.checker.counts.payload_crc_bad == 1,
               "a flipped pixel bit is one mismatching word and a payload CRC error");
    }
    {
        Bench b(rows);
        Packet broken = rows[0];
        broken.words[40] = (broken.words[40] & 0xFFFFFF) | 0x6 << 24;
        b.pins.send(broken);
        b.pins.idle(2);
        b.pins.send(rows[1]);
        b.checker.finish();
        expect(b.checker.counts.framing_errors == 1 && b.checker.counts.rows_checked == 1 &&
                   b.checker.counts.missing == 2,
               "a wrong frame nibble drops the packet, and the next one is found again");
    }
    {
        Bench b(rows);
        for (int w = 0; w < PACKET_WORDS; w++) b.pins.send_word(rows[0].words[w], 1);
        b.pins.idle(2);
        expect(b.checker.counts.framing_errors >= 1, "a packet on the wrong nibble phase is a framing error");
    }
    {
        Bench b(rows);
        b.pins.idle(3, 0x000100);
        expect(b.checker.counts.framing_errors == 1, "data between packets is a framing error");
    }
    {
        Bench b(rows);
        for (uint32_t w : rows[0].words) b.pins.send_word(w);
        for (uint32_t w : rows[1].words) b.pins.send_word(w);
        b.pins.idle(2);
        expect(b.checker.counts.framing_errors >= 1 && b.checker.counts.rows_checked == 1,
               "a packet without an idle word before it is a framing error");
    }
    {
        Bench b(rows);
        b.pins.send(rows[1]);
        b.pins.send(rows[0]);
        b.pins.send(make_packet(0, 5, 9, 1));
        b.pins.send(rows[1]);
        b.checker.finish();
        expect(b.checker.counts.out_of_order == 1, "rows sent out of order are counted");
        expect(b.checker.counts.extra == 2, "an unknown row and a repeated row are extra");
        expect(b.checker.counts.missing == 1, "the row never sent is missing");
    }
    {
        Bench b(rows, {{0, 5, 1, 2}});
        b.pins.send(rows[0]);
        b.pins.send(rows[2]);
        b.checker.finish();
        expect(b.checker.counts.missing == 0 && b.checker.counts.missing_allowed == 1,
               "a row allowed to be missing is not a failure");
    }
    {
        Bench b(rows);
        b.checker.set_reset_window(true);
        for (int w = 0; w < 300; w++) b.pins.send_word(rows[0].words[w]);
        b.pins.idle(3);
        b.checker.set_reset_window(false);
        b.pins.send(rows[1]);
        expect(b.checker.counts.framing_errors == 0 && b.checker.counts.cut_by_reset == 1 &&
                   b.checker.counts.rows_checked == 1,
               "a packet cut by a link reset is allowed");
    }

    {
        Bench b(rows);
        std::vector<Packet> invalid = {make_packet(0, 5, 1, 2)};
        for (int w = 12; w < PACKET_WORDS - 1; w++) invalid[0].words[w] = 0x4 << 24;
        b.checker.allow_invalid(invalid);
        Packet neither = invalid[0];
        neither.words[20] ^= 1;
        b.pins.send(rows[0]);
        b.pins.send(invalid[0]);
        b.pins.send(neither);
        b.checker.finish();
        expect(b.checker.counts.rows_invalid_instead == 1 && b.checker.counts.mismatched_rows == 0,
               "a listed row may arrive as its INVALID packet");
        expect(b.checker.counts.extra == 1, "a second copy of that row is extra");
    }
    {
        Bench b(rows);
        std::vector<Packet> invalid = {make_packet(0, 5, 1, 2)};
        b.checker.allow_invalid(invalid);
        Packet neither = invalid[0];
        neither.words[20] ^= 1;
        b.pins.send(neither);
        expect(b.checker.counts.mismatched_rows == 1, "a row that matches neither packet is a mismatch");
    }

    // Fetch boundary rule of a row in production at a group loss
    {
        LossRows r = loss_rows(150);
        LossVerdict v = check_loss_row(0, 0, r.included.words, r.left_out.words, r.got.words);
        expect(v.ok && v.first <= 150 && v.last >= 150, "a loss row flagged from quad 150 on keeps the rule");
        expect(beamlets_from_quad(0, 479) == 0x180 && beamlets_from_quad(0, 480) == 0 &&
                   beamlets_from_quad(1, 0) == 0xFF80 && beamlets_from_quad(1, 479) == 0x8000,
               "beamlets of the last quad of link A and of link B's half from its first and last quad");
    }
    {
        LossRows r = loss_rows(150);
        uint8_t bytes[PACKET_WORDS * 3];
        unpack(r.got, bytes);
        bytes[36 + 4 * 300 + 2] = packet_byte(r.included.words, 36 + 4 * 300 + 2);
        Packet kept = pack(0, 9, bytes);
        LossVerdict v = check_loss_row(0, 0, r.included.words, r.left_out.words, kept.words);
        expect(!v.ok && v.why.find("quad 300") != std::string::npos,
               "a pixel of the group kept after the boundary breaks the rule: " + v.why);
    }
    {
        LossRows r = loss_rows(150);
        uint8_t bytes[PACKET_WORDS * 3];
        unpack(r.got, bytes);
        bytes[36 + 4 * 40] = packet_byte(r.left_out.words, 36 + 4 * 40);
        Packet early = pack(0, 9, bytes);
        LossVerdict v = check_loss_row(0, 0, r.included.words, r.left_out.words, early.words);
        expect(!v.ok, "a pixel flagged long before the boundary breaks the rule");
    }
    {
        LossRows r = loss_rows(150);
        uint8_t bytes[PACKET_WORDS * 3];
        unpack(r.got, bytes);
        bytes[25] &= ~0x04;
        Packet narrow = pack(0, 9, bytes);
        LossVerdict v = check_loss_row(0, 0, r.included.words, r.left_out.words, narrow.words);
        expect(!v.ok && v.why.find("sub-field mask") != std::string::npos, "a mask without beamlet 2 breaks the rule");

        LossRows wide = loss_rows(150, 0x8000);
        v = check_loss_row(0, 0, wide.included.words, wide.left_out.words, wide.got.words);
        expect(!v.ok, "a mask with a beamlet of the other group breaks the rule");
    }
    {
        LossRows r = loss_rows(150);
        uint8_t bytes[PACKET_WORDS * 3];
        unpack(r.got, bytes);
        bytes[1] |= 0x02;
        Packet out_flag = pack(0, 9, bytes);
        LossVerdict v = check_loss_row(0, 0, r.included.words, r.left_out.words, out_flag.words);
        expect(!v.ok && v.why.find("header byte 1") != std::string::npos, "GROUP_A_OUT on a loss row breaks the rule");
        v = check_loss_row(0, 0, r.included.words, r.left_out.words, r.left_out.words);
        expect(!v.ok, "the packet built without the group is not a loss row");
    }
    {
        LossRows r = loss_rows(150);
        std::vector<Packet> expected = {r.included}, left_out = {r.left_out};
        std::vector<LossRow> rows = {{0, 9, 0}};
        Bench good(expected);
        good.checker.allow_losses(left_out, rows);
        good.pins.send(r.got);
        good.checker.finish();
        expect(good.checker.counts.rows_loss == 1 && good.checker.counts.mismatched_rows == 0,
               "the row checker takes a loss row by the rule");

        uint8_t bytes[PACKET_WORDS * 3];
        unpack(r.got, bytes);
        bytes[36 + 1000] ^= 0x40;
        Bench bad(expected);
        bad.checker.allow_losses(left_out, rows);
        bad.pins.send(pack(0, 9, bytes));
        bad.checker.finish();
        expect(bad.checker.counts.rows_loss == 0 && bad.checker.counts.mismatched_rows == 1,
               "the row checker reports a loss row that breaks the rule as a mismatch");
    }

    // The two halves of a loss row against each other
    {
        auto verdict = [](int first, int last) {
            LossVerdict v;
            v.ok = true;
            v.first = first;
            v.last = last;
            return v;
        };
        std::vector<int> none(480, 0), split(480, 0);
        split[10] = 1;
        expect(compare_loss_halves(verdict(150, 150), verdict(1, 480), none, none).empty(),
               "a half of link B flagged from quad 1 on or not at all meets link A's boundary at quad 150");
        std::string why = compare_loss_halves(verdict(150, 150), verdict(0, 0), none, none);
        expect(why.find("do not meet") != std::string::npos,
               "link B flagged from its first quad breaks link A's boundary at quad 150: " + why);
        why = compare_loss_halves(verdict(0, 479), verdict(470, 470), none, none);
        expect(why.empty(), "link A with its last quad flagged meets link B's boundary at quad 470");
        why = compare_loss_halves(verdict(480, 480), verdict(470, 470), none, none);
        expect(why.find("do not meet") != std::string::npos,
               "link A with its last quad kept breaks link B's boundary at quad 470: " + why);
        expect(compare_loss_halves(verdict(150, 150), verdict(151, 151), split, none).empty() &&
                   !compare_loss_halves(verdict(150, 150), verdict(149, 149), split, none).empty(),
               "a split quad before the boundary moves link A's loss cycles one later");
        LossVerdict broken = verdict(150, 150);
        broken.ok = false;
        expect(!compare_loss_halves(broken, verdict(1, 480), none, none).empty(),
               "halves that break the rule are not compared");
        LossCycles c = loss_cycles(verdict(150, 151), split);
        expect(c.bounded_below && c.bounded_above && c.low == 151 && c.high == 153,
               "loss cycles of boundary quads 150 to 151 after one split quad");
    }

    // Direction of the column origin walk
    {
        std::vector<int32_t> up = {0, 0, 1, 1, 2}, down = {-3, -3, -4, -4}, back = {0, 1, 0, 1};
        expect(check_origin_walk(up, 1, 2).empty() && check_origin_walk(down, -1, 1).empty(),
               "origins walking up and down as stated");
        std::string why = check_origin_walk(up, -1, 1);
        expect(why.find("against a walk down") != std::string::npos, "a walk up fails as a walk down: " + why);
        why = check_origin_walk(down, 1, 1);
        expect(why.find("against a walk up") != std::string::npos, "a walk down fails as a walk up: " + why);
        expect(!check_origin_walk(back, 1, 1).empty(), "a step back fails");
        expect(!check_origin_walk(up, 1, 3).empty(), "fewer steps than stated fail");
    }

    std::printf("RESULT tb-selfcheck %s %d checks, %d failed\n", failures ? "FAIL" : "PASS", checks, failures);
    return failures ? 1 : 0;
}
