// Comparator link decoder and row checker
#include "tb_link.h"

#include <cstdio>

uint16_t crc16_ccitt(const uint8_t* bytes, size_t count, uint16_t crc) {
    for (size_t i = 0; i < count; i++) {
        crc ^= (uint16_t)bytes[i] << 8;
        for (int b = 0; b < 8; b++) crc = (crc & 0x8000) ? (uint16_t)((crc << 1) ^ 0x1021) : (uint16_t)(crc << 1);
    }
    return crc;
}

namespace {

std::string hex(unsigned value, int digits) {
    char text[16];
    std::snprintf(text, sizeof text, "%0*X", digits, value);
    return text;
}

std::string time_text(uint64_t ps) {
    char text[32];
    std::snprintf(text, sizeof text, "%.3f us", ps * 1e-6);
    return text;
}

const char* header_field(int byte) {
    if (byte == 0) return "link and version";
    if (byte == 1) return "flags";
    if (byte <= 3) return "SID";
    if (byte <= 7) return "row";
    if (byte <= 11) return "column origin C0";
    if (byte <= 15) return "FIRST";
    if (byte <= 19) return "LAST";
    if (byte <= 23) return "stage position";
    if (byte <= 25) return "sub-field mask";
    if (byte <= 31) return "reserved";
    if (byte <= 33) return "header CRC";
    return "reserved";
}

std::string flag_names(unsigned flags) {
    static const char* names[] = {"INVALID", "GROUP_A_OUT", "GROUP_B_OUT", "SPAN", "STRIPE_END", "FLAGGED",
                                  "bit6", "bit7"};
    std::string out;
    for (int b = 0; b < 8; b++)
        if (flags >> b & 1) out += (out.empty() ? "" : "|") + std::string(names[b]);
    return out.empty() ? "none" : out;
}

// Position and meaning of one differing word
std::string describe(int link, int w, uint32_t want, uint32_t got) {
    std::string text = "word " + std::to_string(w);
    if ((want >> 24) != (got >> 24)) text += " frame nibble " + hex(want >> 24, 1) + "/" + hex(got >> 24, 1);
    for (int j = 0; j < 3; j++) {
        unsigned a = (want >> (16 - 8 * j)) & 0xFF, b = (got >> (16 - 8 * j)) & 0xFF;
        if (a == b) continue;
        if (w < 12) {
            int byte = 3 * w + j;
            text += ", header byte " + std::to_string(byte) + " (" + header_field(byte) + ")";
            if (byte == 1) text += " " + flag_names(a) + " / " + flag_names(b);
        } else if (w < PACKET_WORDS - 1) {
            int k = link * 1920 + 3 * (w - 12) + j;
            text += ", pixel k=" + std::to_string(k);
        } else {
            text += j < 2 ? ", payload CRC byte " + std::to_string(j) : ", trailer byte";
        }
        text += " expected " + hex(a, 2) + " got " + hex(b, 2);
    }
    return text;
}

}  // namespace

// Beamlet selection of the datapath, which depends on the output position alone
unsigned beamlets_from_quad(int link, int quad) {
    unsigned bits = 0;
    for (int k = link * 1920 + 4 * quad; k < (link + 1) * 1920; k++) {
        int xn = k + 8, q = xn / 240, s = xn - 240 * q;
        bool inner = q >= 1 && q <= 15;
        if (inner && s >= 4 && s < 12) bits |= 3u << (q - 1);
        else if (inner && s < 4) bits |= 1u << (q - 1);
        else bits |= 1u << std::min(q, 15);
    }
    return bits;
}

LossVerdict check_loss_row(int link, int group, const std::array<uint32_t, PACKET_WORDS>& included,
                           const std::array<uint32_t, PACKET_WORDS>& left_out,
                           const std::array<uint32_t, PACKET_WORDS>& got) {
    LossVerdict v;
    auto differs = [&](const char* what, int byte) {
        v.why = std::string(what) + " byte " + std::to_string(byte) + " (" + header_field(byte) + ") expected " +
                hex(packet_byte(included, byte), 2) + " got " + hex(packet_byte(got, byte), 2);
        return v;
    };

    // Header as with the group included, but for the mask and FLAGGED
    for (int n = 0; n < 32; n++) {
        if (n == 24 || n == 25) continue;
        unsigned want = packet_byte(included, n), have = packet_byte(got, n);
        if (n == 1) want &= ~0x20u, have &= ~0x20u;
        if (want != have) return differs("header", n);
    }
    uint8_t header[36], pixels[1920];
    for (int n = 0; n < 36; n++) header[n] = packet_byte(got, n);
    for (int n = 0; n < 1920; n++) pixels[n] = packet_byte(got, 36 + n);
    unsigned mask = header[24] << 8 | header[25];
    if (bool(header[1] & 0x20) != (mask != 0)) return differs("FLAGGED disagrees with the mask, header", 1);
    if (crc16_ccitt(header, 32) != (header[32] << 8 | header[33]) || header[34] || header[35]) {
        v.why = "header CRC or its reserved bytes wrong";
        return v;
    }
    if (crc16_ccitt(pixels, 1920) != (packet_byte(got, 1956) << 8 | packet_byte(got, 1957)) || packet_byte(got, 1958)) {
        v.why = "payload CRC or trailer byte wrong";
        return v;
    }

    // Boundary quads n that the pixels allow: before n as included, after n as left out, at n either
    constexpr int QUADS = 480;
    std::vector<bool> as_included(QUADS), as_left_out(QUADS), either(QUADS, true);
    for (int q = 0; q < QUADS; q++) {
        bool in = true, out = true;
        for (int p = 0; p < 4; p++) {
            int n = 36 + 4 * q + p;
            unsigned have = packet_byte(got, n), a = packet_byte(included, n), b = packet_byte(left_out, n);
            in &= have == a;
            out &= have == b;
            either[q] = either[q] && (have == a || have == b);
        }
        as_included[q] = in;
        as_left_out[q] = out;
    }
    std::vector<bool> suffix_out(QUADS + 1, true);
    for (int q = QUADS - 1; q >= 0; q--) suffix_out[q] = suffix_out[q + 1] && as_left_out[q];
    unsigned group_bits = 0xFFu << (8 * group);
    unsigned base = packet_byte(included, 24) << 8 | packet_byte(included, 25);
    bool prefix_in = true, pixels_fit = false;
    for (int n = 0; n <= QUADS; n++) {
        bool fits = prefix_in && (n == QUADS || (either[n] && suffix_out[n + 1]));
        if (fits) {
            pixels_fit = true;
            unsigned from_n = base | (beamlets_from_quad(link, n) & group_bits);
            unsigned after_n = base | (n < QUADS ? beamlets_from_quad(link, n + 1) & group_bits : 0);
            if (mask == from_n || mask == after_n) {
                if (v.first < 0) v.first = n;
                v.last = n;
            }
        }
        if (n < QUADS) prefix_in = prefix_in && as_included[n];
    }
    v.ok = v.first >= 0;
    if (v.ok) return v;

    if (pixels_fit) {
        v.why = "sub-field mask " + hex(mask, 4) + " fits no boundary that the pixels allow";
        return v;
    }
    int first_changed = 0, last_kept = QUADS - 1;
    while (first_changed < QUADS && as_included[first_changed]) first_changed++;
    while (last_kept >= 0 && as_left_out[last_kept]) last_kept--;
    v.why = "quad " + std::to_string(last_kept) + " (pixel k=" + std::to_string(link * 1920 + 4 * last_kept) +
            ") differs from the row without the group, after quad " + std::to_string(first_changed) +
            " differed from the row with it";
    return v;
}

LossCycles loss_cycles(const LossVerdict& v, const std::vector<int>& extra) {
    LossCycles c;
    constexpr int QUADS = 480;
    std::vector<long> fetch(QUADS + 1, 0);
    for (int q = 0; q < QUADS; q++) fetch[q + 1] = fetch[q] + 1 + (q < (int)extra.size() ? extra[q] : 0);

    // With boundary n the loss came after every step of the quads before n and at or before the
    // first step of those after it
    c.bounded_below = v.first > 0;
    c.low = fetch[std::max(v.first, 0)];
    c.bounded_above = v.last < QUADS;
    c.high = v.last < QUADS ? fetch[v.last + 1] : fetch[QUADS];
    return c;
}

std::string compare_loss_halves(const LossVerdict& a, const LossVerdict& b, const std::vector<int>& extra_a,
                                const std::vector<int>& extra_b) {
    if (!a.ok || !b.ok) return "a half row breaks the fetch boundary rule, so the halves cannot be compared";
    LossCycles ca = loss_cycles(a, extra_a), cb = loss_cycles(b, extra_b);
    auto range = [](const char* half, const LossCycles& c) {
        return std::string(half) + " " + (c.bounded_below ? std::to_string(c.low) : "-") + " to " +
               (c.bounded_above ? std::to_string(c.high) : "-");
    };
    bool apart = (ca.bounded_above && cb.bounded_below && ca.high < cb.low) ||
                 (cb.bounded_above && ca.bounded_below && cb.high < ca.low);
    if (apart)
        return "loss cycles of the halves do not meet: " + range("A", ca) + ", " + range("B", cb) +
               " (boundary quads A " + std::to_string(a.first) + " to " + std::to_string(a.last) + ", B " +
               std::to_string(b.first) + " to " + std::to_string(b.last) + ")";
    return "";
}

std::string check_origin_walk(const std::vector<int32_t>& origins, int direction, long steps) {
    long taken = 0;
    for (size_t i = 1; i < origins.size(); i++) {
        long step = (long)origins[i] - origins[i - 1];
        if (step == 0) continue;
        if (step != direction)
            return "column origin steps from " + std::to_string(origins[i - 1]) + " to " + std::to_string(origins[i]) +
                   " against a walk " + (direction > 0 ? "up" : "down");
        taken++;
    }
    if (taken < steps)
        return "column origin steps " + std::to_string(taken) + " times, fewer than " + std::to_string(steps);
    return "";
}

RowChecker::RowChecker(int link, const std::vector<Packet>& expected, const std::vector<AllowedMissing>& allowed,
                       long limit_rows, int report_limit, int words_per_row)
    : link_(link), expected_(expected), allowed_(allowed), report_limit_(report_limit),
      words_per_row_(words_per_row) {
    seen_.assign(expected.size(), false);
    required_.assign(expected.size(), false);
    for (size_t i = 0; i < expected.size(); i++) {
        uint64_t key = (uint64_t)expected[i].sid << 32 | expected[i].row;
        if (index_.count(key)) note("expect file lists sid " + std::to_string(expected[i].sid) + " row " +
                                    std::to_string(expected[i].row) + " twice");
        index_[key] = i;
        required_[i] = !is_allowed_missing(expected[i]) && (limit_rows <= 0 || (long)i < limit_rows);
        required_total_ += required_[i];
    }
}

void RowChecker::allow_invalid(const std::vector<Packet>& invalid) {
    for (const Packet& p : invalid) invalid_[(uint64_t)p.sid << 32 | p.row] = &p;
}

void RowChecker::allow_alternatives(const std::vector<Packet>& alternatives) {
    for (const Packet& p : alternatives) alternatives_.insert({(uint64_t)p.sid << 32 | p.row, &p});
}

void RowChecker::allow_losses(const std::vector<Packet>& left_out, const std::vector<LossRow>& rows) {
    for (const Packet& p : left_out)
        for (const LossRow& l : rows)
            if (l.sid == p.sid && l.row == p.row) losses_[(uint64_t)p.sid << 32 | p.row] = {&p, l.group};
}

bool RowChecker::is_allowed_missing(const Packet& p) const {
    for (const AllowedMissing& a : allowed_)
        if (a.link == link_ && a.sid == p.sid && p.row >= a.first && p.row <= a.last) return true;
    return false;
}

void RowChecker::note(const std::string& text) {
    if (reported_ < report_limit_) {
        notes.push_back(text);
        std::printf("link %c: %s\n", 'A' + link_, text.c_str());
    } else if (reported_ == report_limit_ && report_limit_ > 0) {
        std::printf("link %c: further messages suppressed\n", 'A' + link_);
    }
    reported_++;
}

void RowChecker::framing_error(const std::string& what, uint64_t time_ps) {
    if (reset_window_) {
        counts.cut_by_reset++;
        note("framing error at " + time_text(time_ps) + " during a reset of the link: " + what);
        return;
    }
    counts.framing_errors++;
    note("framing error at " + time_text(time_ps) + ": " + what);
}

void RowChecker::check(const std::vector<uint32_t>& words, uint64_t time_ps) {
    counts.packets++;
    if (observer) observer(words, time_ps);

    // self-check of the packet's own CRCs
    std::array<uint32_t, PACKET_WORDS> packet{};
    for (int w = 0; w < PACKET_WORDS; w++) packet[w] = words[w];
    uint8_t header[36], pixels[1920];
    for (int n = 0; n < 36; n++) header[n] = packet_byte(packet, n);
    for (int n = 0; n < 1920; n++) pixels[n] = packet_byte(packet, 36 + n);
    if (crc16_ccitt(header, 32) != (header[32] << 8 | header[33])) counts.header_crc_bad++;
    if (crc16_ccitt(pixels, 1920) != (packet_byte(packet, 1956) << 8 | packet_byte(packet, 1957)))
        counts.payload_crc_bad++;

    uint32_t sid = header[2] << 8 | header[3];
    uint32_t row = (uint32_t)header[4] << 24 | header[5] << 16 | header[6] << 8 | header[7];
    std::string where = "sid " + std::to_string(sid) + " row " + std::to_string(row);

    // A row leaves within the deadline of the last pixel of its LAST, whether the case expects it
    // or not. A row without source lines (FIRST > LAST) has no deadline.
    uint32_t first = (uint32_t)header[12] << 24 | header[13] << 16 | header[14] << 8 | header[15];
    uint32_t last = (uint32_t)header[16] << 24 | header[17] << 16 | header[18] << 8 | header[19];
    double pixel_ps = last_pixel_ps ? last_pixel_ps(last) : -1;
    if ((int32_t)(last - first) < 0) {
        counts.without_lines++;
    } else if (pixel_ps >= 0) {
        double latency_us = (time_ps - pixel_ps) * 1e-6;
        if (latency_us > counts.worst_latency_us) counts.worst_latency_us = latency_us;
        if (latency_us > deadline_us) {
            char text[96];
            std::snprintf(text, sizeof text, "%.2f us after the last pixel of its LAST, more than %g us",
                          latency_us, deadline_us);
            note(where + " ended " + text);
            counts.late++;
        }
    }

    auto it = index_.find((uint64_t)sid << 32 | row);
    if (it == index_.end()) {
        counts.extra++;
        note("extra row " + where + " at " + time_text(time_ps) + " (not in the expect file)");
        return;
    }
    size_t i = it->second;
    if (seen_[i]) {
        counts.extra++;
        note("repeated row " + where + " at " + time_text(time_ps));
        return;
    }
    seen_[i] = true;
    origins[sid].push_back((int32_t)((uint32_t)header[8] << 24 | header[9] << 16 | header[10] << 8 | header[11]));
    if (required_[i]) required_seen_++;
    counts.rows_checked++;
    if ((long)i < last_index_) {
        counts.out_of_order++;
        note("row " + where + " arrived after a later row of the expect file");
    }
    if ((long)i > last_index_) last_index_ = (long)i;

    const Packet& want = expected_[i];
    auto alternative = invalid_.find((uint64_t)sid << 32 | row);
    if (alternative != invalid_.end() && alternative->second->words == packet && want.words != packet) {
        counts.rows_invalid_instead++;
        note(where + " arrived as its INVALID packet, which the case allows");
        return;
    }
    if (want.words != packet) {
        auto range = alternatives_.equal_range((uint64_t)sid << 32 | row);
        for (auto a = range.first; a != range.second; ++a) {
            if (a->second->words != packet) continue;
            counts.rows_alternative++;
            note(where + " arrived as one of its alternative packets, which the case allows");
            return;
        }
    }
    auto loss = losses_.find((uint64_t)sid << 32 | row);
    if (loss != losses_.end())
        loss_verdicts[loss->first] = check_loss_row(link_, loss->second.second, want.words, loss->second.first->words,
                                                    packet);
    if (loss != losses_.end() && want.words != packet) {
        const LossVerdict& v = loss_verdicts[loss->first];
        char group = "AB"[loss->second.second];
        if (v.ok) {
            counts.rows_loss++;
            note(where + " keeps the fetch boundary rule for the loss of group " + group + ", boundary at quad " +
                 std::to_string(v.first) + (v.last > v.first ? " to " + std::to_string(v.last) : "") +
                 " of the half row");
            return;
        }
        note(where + " breaks the fetch boundary rule for the loss of group " + group + ": " + v.why);
    }
    long wrong = 0, wrong_header = 0, wrong_pixels = 0;
    for (int w = 0; w < PACKET_WORDS; w++) {
        if (want.words[w] == packet[w]) continue;
        if (wrong == 0)
            note("mismatch in " + where + " at " + time_text(time_ps) +
                 (alternative != invalid_.end() ? " (it matches neither its packet nor its INVALID packet)" : ""));
        if (wrong < words_per_row_) note("  " + describe(link_, w, want.words[w], packet[w]));
        wrong++;
        wrong_header += w < 12;
        wrong_pixels += w >= 12 && w < PACKET_WORDS - 1;
    }
    if (wrong) {
        counts.mismatched_rows++;
        counts.mismatched_words += wrong;
        if (wrong > words_per_row_)
            note("  " + std::to_string(wrong) + " words differ in " + where + ": " + std::to_string(wrong_header) +
                 " header, " + std::to_string(wrong_pixels) + " pixel, " +
                 std::to_string(wrong - wrong_header - wrong_pixels) + " payload CRC");
    } else {
        counts.rows_exact++;
    }
}

bool RowChecker::all_received() const { return counts.rows_checked == (long)expected_.size(); }

void RowChecker::finish() {
    for (size_t i = 0; i < expected_.size(); i++) {
        if (seen_[i]) continue;
        if (!required_[i]) {
            counts.missing_allowed++;
            continue;
        }
        counts.missing++;
        note("missing row sid " + std::to_string(expected_[i].sid) + " row " + std::to_string(expected_[i].row));
    }

    // The rows lost to a reset form one gap: within an allowed range no row arrives between two
    // missing ones
    for (const AllowedMissing& a : allowed_) {
        if (a.link != link_) continue;
        int runs = 0;
        bool in_gap = false;
        for (size_t i = 0; i < expected_.size(); i++) {
            const Packet& p = expected_[i];
            if (p.sid != a.sid || p.row < a.first || p.row > a.last) continue;
            if (!seen_[i] && !in_gap) runs++;
            in_gap = !seen_[i];
        }
        if (runs > 1) {
            counts.broken_gaps++;
            note("rows " + std::to_string(a.first) + " to " + std::to_string(a.last) + " of sid " +
                 std::to_string(a.sid) + " are missing in " + std::to_string(runs) + " separate gaps");
        }
    }
}

// Data and clock pins change in the same time step, so each bit is sampled a quarter clock period
// after its edge, in the middle of the bit, using the interval between the last two edges.
void LinkDecoder::observe_clock(uint64_t now, int clock_level) {
    if (clock_level == last_clock_) return;
    if (last_clock_ >= 0) {
        if (edges > 0) {
            half_period_ = now - last_edge_;
            if (half_period_ > longest_gap) longest_gap = half_period_;
        } else {
            first_edge = now;
        }
        last_edge_ = now;
        latest_edge = now;
        edges++;
        if (half_period_ > 0) {
            sample_pending_ = true;
            sample_at_ = now + half_period_ / 2;
            clock_in_bit_ = clock_level;
        }
    }
    last_clock_ = clock_level;
}

void LinkDecoder::end_packet() {
    in_packet_ = false;
    zeros_ = 0;
    words_.clear();
}

void LinkDecoder::sample(uint64_t now, int frame, unsigned data) {
    sample_pending_ = false;
    bits++;

    if (!in_packet_) {
        if (frame == 0) {
            if (++zeros_ >= 4) resync_ = false;
            if (data != 0 && !resync_ && !idle_noted_) {
                checker_.framing_error("data pairs not 0 between packets", now);
                idle_noted_ = true;
            }
            return;
        }
        idle_noted_ = false;
        if (zeros_ < 4) {
            if (!resync_) checker_.framing_error("packet start without an idle word before it", now);
            resync_ = true;
            zeros_ = 0;
            return;
        }
        // the first bit of a nibble goes out with the clock pair high (pattern 1010)
        if (!clock_in_bit_) checker_.framing_error("packet starts on the wrong nibble phase", now);
        in_packet_ = true;
        bit_in_nibble_ = 0;
        frame_nibble_ = 0;
        data_word_ = 0;
        words_.clear();
    }

    frame_nibble_ = frame_nibble_ << 1 | (frame & 1);
    for (int pair = 0; pair < 6; pair++) data_word_ |= (uint32_t)((data >> pair) & 1) << (4 * pair + 3 - bit_in_nibble_);
    if (++bit_in_nibble_ < 4) return;

    uint32_t word = frame_nibble_ << 24 | data_word_;
    int w = (int)words_.size();
    unsigned want = w == 0 ? 0xC : (w == PACKET_WORDS - 1 ? 0x6 : 0x4);
    bit_in_nibble_ = 0;
    frame_nibble_ = 0;
    data_word_ = 0;
    if ((word >> 24) != want) {
        checker_.framing_error("frame nibble " + hex(word >> 24, 1) + " at word " + std::to_string(w) +
                                   " of a packet, expected " + hex(want, 1),
                               now);
        end_packet();
        resync_ = true;
        return;
    }
    words_.push_back(word);
    if ((int)words_.size() == PACKET_WORDS) {
        checker_.check(words_, now);
        end_packet();
    }
}
