// Test case reader
#include "tb_case.h"

#include <cmath>
#include <fstream>
#include <sstream>
#include <stdexcept>

namespace {

struct LineReader {
    std::ifstream in;
    std::string path;
    long number = 0;

    explicit LineReader(const std::string& file) : in(file), path(file) {
        if (!in) throw std::runtime_error("missing file " + path);
    }

    // Next content line, skipping comments and empty lines
    bool next(std::string& line) {
        while (std::getline(in, line)) {
            number++;
            if (!line.empty() && line.back() == '\r') line.pop_back();
            if (line.empty() || line[0] == '#') continue;
            return true;
        }
        return false;
    }

    [[noreturn]] void fail(const std::string& what) const {
        throw std::runtime_error(path + ":" + std::to_string(number) + ": " + what);
    }
};

std::vector<std::string> split(const std::string& line) {
    std::vector<std::string> fields;
    size_t start = 0;
    for (;;) {
        size_t space = line.find(' ', start);
        fields.push_back(line.substr(start, space - start));
        if (space == std::string::npos) break;
        start = space + 1;
    }
    return fields;
}

int hex_digit(char c) {
    if (c >= '0' && c <= '9') return c - '0';
    if (c >= 'a' && c <= 'f') return c - 'a' + 10;
    if (c >= 'A' && c <= 'F') return c - 'A' + 10;
    return -1;
}

bool parse_hex(const std::string& text, size_t digits, uint64_t& value) {
    if (text.size() != digits) return false;
    value = 0;
    for (char c : text) {
        int d = hex_digit(c);
        if (d < 0) return false;
        value = (value << 4) | d;
    }
    return true;
}

bool parse_decimal(const std::string& text, long long& value) {
    if (text.empty() || text.size() > 18) return false;
    value = 0;
    for (char c : text) {
        if (c < '0' || c > '9') return false;
        value = value * 10 + (c - '0');
    }
    return true;
}

std::string read_all(const std::string& path) {
    std::ifstream in(path);
    if (!in) throw std::runtime_error("missing file " + path);
    std::stringstream buffer;
    buffer << in.rdbuf();
    return buffer.str();
}

int group_of(const JsonValue& v, const std::string& what) {
    const std::string& s = v.str();
    if (s == "a") return 0;
    if (s == "b") return 1;
    throw std::runtime_error(what + " must be \"a\" or \"b\", not \"" + s + "\"");
}

void load_regs(Case& c) {
    LineReader reader(c.dir + "/regs.txt");
    std::string line;
    long period = -1;
    while (reader.next(line)) {
        auto f = split(line);
        long long at;
        if (f.size() == 2 && f[0] == "@") {
            if (f[1] == "end") {
                period = kAtEnd;
                continue;
            }
            if (period == kAtEnd || !parse_decimal(f[1], at) || at < period) reader.fail("bad period of a timed block");
            period = (long)at;
            continue;
        }
        RegWrite w;
        w.origin = "regs.txt:" + std::to_string(reader.number);
        w.period = period;
        uint64_t addr = 0, data = 0, rdata = 0, mask = 0xFFFFFFFF;
        bool ok = false;
        if (f.size() == 3 && f[0] == "W") {
            ok = parse_hex(f[1], 4, addr) && parse_hex(f[2], 8, data);
        } else if (f.size() == 4 && f[0] == "R") {
            w.write = false;
            w.checked = true;
            ok = parse_hex(f[1], 4, addr) && parse_hex(f[2], 8, rdata) && parse_hex(f[3], 8, mask);
        } else if (f.size() == 4 && f[0] == "WE") {
            w.checked = true;
            w.error = 1;
            ok = parse_hex(f[1], 4, addr) && parse_hex(f[2], 8, data) && parse_hex(f[3], 8, rdata);
        } else if (f.size() == 3 && f[0] == "RE") {
            w.write = false;
            w.checked = true;
            w.error = 1;
            ok = parse_hex(f[1], 4, addr) && parse_hex(f[2], 8, rdata);
        }
        if (!ok)
            reader.fail("not a register access (W aaaa dddddddd, R aaaa dddddddd mmmmmmmm, WE aaaa dddddddd "
                        "cccccccc, RE aaaa cccccccc) or a block start ('@ period', '@ end')");
        w.addr = (uint16_t)addr;
        w.data = (uint32_t)data;
        w.rdata = (uint32_t)rdata;
        w.mask = (uint32_t)mask;
        c.regs.push_back(w);
    }
}

RegCheck reg_check(const JsonValue& v) {
    RegCheck r;
    r.active = true;
    r.write = v.has("write") && v.at("write").integer() != 0;
    r.addr = (uint16_t)v.at("addr").integer();
    if (v.has("data")) r.data = (uint32_t)v.at("data").integer();
    r.error = v.has("error") ? (int)v.at("error").integer() : 0;
    r.rdata = v.has("rdata") ? v.at("rdata").integer() : -1;
    if (v.has("mask")) r.mask = (uint32_t)v.at("mask").integer();
    return r;
}

std::vector<uint32_t> words_of(const JsonValue& v) {
    std::vector<uint32_t> words;
    for (const JsonValue& w : v.list()) words.push_back((uint32_t)w.integer());
    return words;
}

HostCommand host_command(const JsonValue& v) {
    HostCommand h;
    h.period = (long)v.at("period").integer();
    h.opcode = (int)v.at("opcode").integer();
    if (v.has("address")) h.address = (uint16_t)v.at("address").integer();
    if (v.has("data")) h.data = words_of(v.at("data"));
    h.count = v.has("count") ? (uint16_t)v.at("count").integer() : h.opcode == 2 ? (uint16_t)h.data.size() : 1;
    if (h.opcode == 4 && !v.has("count")) h.count = 0;
    if (v.has("first")) h.first = (uint32_t)v.at("first").integer();
    if (v.has("sequence")) h.sequence = v.at("sequence").integer();
    if (v.has("session")) h.session = (long)v.at("session").integer();
    if (v.has("restart")) h.restart = v.at("restart").integer();
    if (v.has("copies")) h.copies = (int)v.at("copies").integer();
    if (v.has("gap_ns")) h.gap_ns = v.at("gap_ns").num();
    if (v.has("timeout_us")) h.timeout_us = v.at("timeout_us").num();
    if (v.has("second_host")) {
        if (v.at("second_host").kind != JsonValue::BOOL) throw std::runtime_error("case.json: second_host is true or false");
        h.station = v.at("second_host").boolean ? 1 : 0;
    }
    if (v.has("concurrent")) {
        if (v.at("concurrent").kind != JsonValue::BOOL || h.station != 1)
            throw std::runtime_error("case.json: concurrent is true or false, on a command of the second host");
        h.concurrent = v.at("concurrent").boolean;
    }
    if (v.has("lost_replies")) h.lost_replies = (int)v.at("lost_replies").integer();
    if (v.has("before_reset")) {
        h.before_reset = v.at("before_reset").str();
        if (reset_bit(h.before_reset) < 0) throw std::runtime_error("case.json: unknown domain " + h.before_reset);
    }
    const JsonValue& reply = v.at("reply");
    if (reply.kind == JsonValue::NUL) {
        h.answered = false;
    } else {
        h.status = (int)reply.at("status").integer();
        if (reply.has("count")) h.reply_count = (long)reply.at("count").integer();
        if (reply.has("session")) h.reply_session = (long)reply.at("session").integer();
        if (reply.has("opens")) h.reply_opens = (long)reply.at("opens").integer();
        if (reply.has("words")) h.words = words_of(reply.at("words"));
        if (reply.has("mask")) h.mask = (uint32_t)reply.at("mask").integer();
    }
    if (h.opcode < 1 || h.opcode > 255 || h.copies < 1)
        throw std::runtime_error("case.json: bad host command at period " + std::to_string(h.period));
    return h;
}

CounterRange counter_range(const JsonValue& v) {
    const auto& pair = v.list();
    if (pair.size() != 2) throw std::runtime_error("case.json: a counter range is [low, high]");
    return {(long)pair[0].integer(), (long)pair[1].integer()};
}

void counter_pair(const JsonValue& counters, const char* key, CounterRange* out) {
    if (!counters.has(key)) return;
    const auto& both = counters.at(key).list();
    if (both.size() != 2) throw std::runtime_error(std::string("case.json: counters.") + key + " needs two ranges");
    for (int i = 0; i < 2; i++) out[i] = counter_range(both[i]);
}

void load_det(Case& c, int group) {
    LineReader reader(c.dir + (group ? "/det_b.txt" : "/det_a.txt"));
    std::string line;
    while (reader.next(line)) {
        auto f = split(line);
        DetRecord record;
        long long gap;
        if (f.empty() || !parse_decimal(f[0], gap) || gap > 0xFFFFFFFFLL) reader.fail("bad gap count");
        record.gap = (uint32_t)gap;
        if (f.size() == 2 && f[1] == "-") {
            record.stopped = true;
        } else if (f.size() == 10) {
            for (int field = 0; field < 9; field++) {
                const std::string& hex = f[1 + field];
                if (hex.size() != 2 * LINE_BYTES) reader.fail("lane field is not 512 hex characters");
                auto& lane = record.lanes[field == 0 ? DATA_LANES : field - 1];
                for (int n = 0; n < LINE_BYTES; n++) {
                    int hi = hex_digit(hex[2 * n]), lo = hex_digit(hex[2 * n + 1]);
                    if (hi < 0 || lo < 0) reader.fail("bad hex character");
                    lane[n] = (uint8_t)(hi << 4 | lo);
                }
            }
        } else {
            reader.fail("record is neither '<gap> <frame> <lane0..7>' nor '<gap> -'");
        }
        c.det[group].push_back(record);
    }
}

void load_packets(const std::string& path, std::vector<Packet>& packets) {
    LineReader reader(path);
    std::string line;
    while (reader.next(line)) {
        auto f = split(line);
        if (f.size() != 2 + PACKET_WORDS) reader.fail("packet line does not have sid, row and 653 words");
        Packet p;
        long long sid, row;
        if (!parse_decimal(f[0], sid) || sid > 0xFFFF) reader.fail("bad sid");
        if (!parse_decimal(f[1], row) || row > 0xFFFFFFFFLL) reader.fail("bad row");
        p.sid = (uint16_t)sid;
        p.row = (uint32_t)row;
        for (int w = 0; w < PACKET_WORDS; w++) {
            uint64_t value;
            if (!parse_hex(f[2 + w], 7, value)) reader.fail("word " + std::to_string(w) + " is not 7 hex characters");
            unsigned frame = value >> 24;
            unsigned want = w == 0 ? 0xC : (w == PACKET_WORDS - 1 ? 0x6 : 0x4);
            if (frame != want) reader.fail("word " + std::to_string(w) + " has a wrong frame nibble");
            p.words[w] = (uint32_t)value;
        }
        uint32_t header_sid = packet_byte(p.words, 2) << 8 | packet_byte(p.words, 3);
        uint32_t header_row = 0;
        for (int n = 4; n < 8; n++) header_row = header_row << 8 | packet_byte(p.words, n);
        if (header_sid != p.sid || header_row != p.row) reader.fail("sid or row disagrees with the packet header");
        packets.push_back(p);
    }
}

void load_json(Case& c) {
    JsonValue root = JsonParser(read_all(c.dir + "/case.json")).parse();
    c.name = root.at("name").str();
    if (root.has("host")) {
        c.host = root.at("host").str();
        if (c.host != "sys" && c.host != "ethernet")
            throw std::runtime_error("case.json: host must be \"sys\" or \"ethernet\", not \"" + c.host + "\"");
    }
    if (root.has("host_seed")) c.host_seed = (uint64_t)root.at("host_seed").integer();
    c.knots = (int)root.at("knots").integer();
    c.line_periods = (long)root.at("line_periods").integer();
    c.first_line_index = root.at("first_line_index").integer();
    c.trigger_period_ns = root.at("trigger_period_ns").num();

    const JsonValue& ppm = root.at("ppm");
    c.ppm_det[0] = ppm.at("det_a").num();
    c.ppm_det[1] = ppm.at("det_b").num();

    c.ppm_osc = ppm.at("osc").num();

    for (const JsonValue& e : root.at("events").list()) {
        CaseEvent event;
        event.period = (long)e.at("period").integer();
        event.kind = e.at("kind").str();
        if (e.has("group")) event.group = group_of(e.at("group"), "group");
        if (e.has("link")) event.link = group_of(e.at("link"), "link");
        if (e.has("domain")) event.domain = e.at("domain").str();
        if (e.has("offset_ns")) event.offset_ns = e.at("offset_ns").num();
        if (e.has("offset_bytes")) event.offset_bytes = (long)e.at("offset_bytes").integer();
        if (e.has("line_bytes")) event.line_bytes = (long)e.at("line_bytes").integer();
        if (e.has("during")) event.during = reg_check(e.at("during"));
        if (e.has("after")) event.after = reg_check(e.at("after"));
        if (e.has("reset_follows")) event.reset_follows = e.at("reset_follows").str();
        if (e.has("with"))
            for (const JsonValue& domain : e.at("with").list()) {
                event.with.push_back(domain.str());
                if (reset_bit(event.with.back()) < 0) throw std::runtime_error("case.json: unknown domain " + domain.str());
            }
        if (e.has("preceded_by")) {
            event.preceded_by = e.at("preceded_by").str();
            if (reset_bit(event.preceded_by) < 0) throw std::runtime_error("case.json: unknown domain " + event.preceded_by);
        }
        if (event.kind == "stuck_pair") {
            StuckPair s;
            s.group = event.group;
            s.lane = (int)e.at("lane").integer();
            s.level = (int)e.at("level").integer();
            s.first = event.period;
            s.last = (long)e.at("last_period").integer();
            if (s.group < 0 || s.lane < 0 || s.lane > 7 || (s.level != 0 && s.level != 1))
                throw std::runtime_error("case.json: bad stuck_pair event");
            c.stuck.push_back(s);
        } else if (event.kind == "clock_stop" || event.kind == "clock_restart") {
            if (event.group < 0) throw std::runtime_error("case.json: " + event.kind + " without a group");
            if (event.line_bytes && (event.kind != "clock_stop" || event.offset_bytes || event.line_bytes < 1 ||
                                     event.line_bytes >= LINE_BYTES))
                throw std::runtime_error("case.json: line_bytes belongs to a clock_stop without offset_bytes, "
                                         "from 1 to 255");
        } else if (event.kind == "link_reset_assert" || event.kind == "link_reset_release") {
            if (event.link < 0) throw std::runtime_error("case.json: " + event.kind + " without a link");
        } else if (event.kind == "domain_reset_assert" || event.kind == "domain_reset_release") {
            if (event.domain.empty()) throw std::runtime_error("case.json: " + event.kind + " without a domain");
        } else if (event.kind == "trigger") {
            event.width_ns = e.at("width_ns").num();
            if (event.width_ns <= 0) throw std::runtime_error("case.json: trigger without a pulse width");
        } else if (event.kind == "power_cycle") {
            event.off_ns = e.at("off_ns").num();
            if (event.off_ns <= 0) throw std::runtime_error("case.json: power_cycle needs off_ns above 0");
        } else if (event.kind != "capture_trigger") {
            throw std::runtime_error("case.json: unknown event kind '" + event.kind + "'");
        }
        c.events.push_back(event);
    }

    const JsonValue& rows = root.at("rows_expected");
    c.rows_expected[0] = (long)rows.at("a").integer();
    c.rows_expected[1] = (long)rows.at("b").integer();

    for (const JsonValue& m : root.at("rows_allowed_missing").list()) {
        AllowedMissing a;
        a.link = group_of(m.at("link"), "link");
        a.sid = (uint32_t)m.at("sid").integer();
        a.first = (uint32_t)m.at("first").integer();
        a.last = (uint32_t)m.at("last").integer();
        c.allowed_missing.push_back(a);
    }

    for (const JsonValue& m : root.at("rows_may_be_invalid").list()) {
        RowRange r;
        r.sid = (uint32_t)m.at("sid").integer();
        r.first = (uint32_t)m.at("first").integer();
        r.last = (uint32_t)m.at("last").integer();
        c.may_be_invalid.push_back(r);
    }

    if (root.has("counters")) {
        const JsonValue& k = root.at("counters");
        c.has_counters = true;
        counter_pair(k, "down", c.down);
        counter_pair(k, "relocks", c.relocks);
        counter_pair(k, "left_out", c.left_out);
        counter_pair(k, "rows_sent", c.rows_sent);
        counter_pair(k, "rows_not_sent", c.rows_not_sent);
        if (k.has("rows_invalid")) c.rows_invalid = counter_range(k.at("rows_invalid"));
        if (k.has("rows_skipped")) c.rows_skipped = counter_range(k.at("rows_skipped"));
        if (k.has("span_rows")) c.span_rows = counter_range(k.at("span_rows"));
    }

    if (root.has("loss_rows")) {
        for (const JsonValue& m : root.at("loss_rows").list()) {
            LossRow l;
            l.sid = (uint32_t)m.at("sid").integer();
            l.row = (uint32_t)m.at("row").integer();
            l.group = group_of(m.at("group"), "loss_rows group");
            if (m.has("extra_cycles")) {
                l.has_extra = true;
                for (int h = 0; h < 2; h++) {
                    l.extra[h].assign(480, 0);
                    for (const JsonValue& pair : m.at("extra_cycles").at(h ? "b" : "a").list()) {
                        const auto& item = pair.list();
                        if (item.size() != 2 || item[0].integer() < 0 || item[0].integer() >= 480 ||
                            item[1].integer() < 0)
                            throw std::runtime_error("case.json: bad extra_cycles entry of a loss row");
                        long quad = (long)item[0].integer();
                        l.extra[h][quad] = (int)item[1].integer();
                    }
                }
            }
            c.loss_rows.push_back(l);
        }
    }

    if (root.has("column_origin_walks")) {
        for (const JsonValue& m : root.at("column_origin_walks").list()) {
            OriginWalk w;
            w.sid = (uint32_t)m.at("sid").integer();
            std::string direction = m.at("direction").str();
            w.direction = direction == "up" ? 1 : direction == "down" ? -1 : 0;
            w.steps = (long)m.at("steps").integer();
            if (!w.direction || w.steps < 1) throw std::runtime_error("case.json: bad column_origin_walks entry");
            c.origin_walks.push_back(w);
        }
    }

    if (root.has("host_commands"))
        for (const JsonValue& h : root.at("host_commands").list()) c.host_commands.push_back(host_command(h));
    if (root.has("resets")) {
        for (const auto& member : root.at("resets").members) {
            int bit = reset_bit(member.first);
            if (bit < 0) throw std::runtime_error("case.json: resets names an unknown domain " + member.first);
            c.resets.push_back({bit, (long)member.second.integer()});
        }
    }
    if (root.has("end_reads"))
        for (const JsonValue& r : root.at("end_reads").list()) c.end_reads.push_back(reg_check(r));
    if ((!c.host_commands.empty() || !c.end_reads.empty()) && c.host != "ethernet")
        throw std::runtime_error("case.json: host commands and end reads need \"host\": \"ethernet\"");

    if (root.has("worst_row") && root.at("worst_row").kind != JsonValue::NUL) c.worst_row = counter_range(root.at("worst_row"));

    for (const JsonValue& n : root.at("line_errors").list()) c.line_errors.push_back((long)n.integer());
    if (c.line_errors.size() != 16) throw std::runtime_error("case.json: line_errors does not have 16 counts");
    const auto& header_errors = root.at("header_errors").list();
    if (header_errors.size() != 2) throw std::runtime_error("case.json: header_errors does not have 2 counts");
    for (int g = 0; g < 2; g++) c.header_errors[g] = (long)header_errors[g].integer();

    for (int link = 0; link < 2; link++) {
        const JsonValue& s = root.at("expected").at(link ? "b" : "a");
        ExpectedSummary& x = c.summary[link];
        x.rows = (long)s.at("rows").integer();
        x.invalid = (long)s.at("invalid").integer();
        x.flagged = (long)s.at("flagged").integer();
        x.span = (long)s.at("span").integer();
        x.stripe_end = (long)s.at("stripe_end").integer();
        x.group_a_out = (long)s.at("group_a_out").integer();
        x.group_b_out = (long)s.at("group_b_out").integer();
        x.mask_or = (uint32_t)s.at("mask_or").integer();
    }
}

}  // namespace

ExpectedSummary summarize(const std::vector<Packet>& packets) {
    ExpectedSummary s;
    for (const Packet& p : packets) {
        unsigned flags = packet_byte(p.words, 1);
        unsigned mask = packet_byte(p.words, 24) << 8 | packet_byte(p.words, 25);
        s.rows++;
        s.invalid += flags & 1;
        s.group_a_out += (flags >> 1) & 1;
        s.group_b_out += (flags >> 2) & 1;
        s.span += (flags >> 3) & 1;
        s.stripe_end += (flags >> 4) & 1;
        s.flagged += (flags >> 5) & 1;
        s.mask_or |= mask;
    }
    return s;
}

Case load_case(const std::string& dir) {
    Case c;
    c.dir = dir;
    load_json(c);
    load_regs(c);
    for (int g = 0; g < 2; g++) {
        load_det(c, g);
        if ((long)c.det[g].size() != c.line_periods)
            throw std::runtime_error(std::string(g ? "det_b" : "det_a") + ".txt has " +
                                     std::to_string(c.det[g].size()) + " records, case.json says " +
                                     std::to_string(c.line_periods));
    }
    for (int link = 0; link < 2; link++) {
        const char* name = link ? "b" : "a";
        load_packets(c.dir + "/expect_" + name + ".txt", c.expect[link]);
        load_packets(c.dir + "/invalid_" + name + ".txt", c.invalid[link]);

        // every INVALID alternative belongs to a listed row of the expect file
        for (const Packet& p : c.invalid[link]) {
            bool listed = false, expected = false;
            for (const RowRange& r : c.may_be_invalid) listed |= r.sid == p.sid && p.row >= r.first && p.row <= r.last;
            for (const Packet& e : c.expect[link]) expected |= e.sid == p.sid && e.row == p.row;
            if (!listed || !expected)
                throw std::runtime_error(std::string("invalid_") + name + ".txt: sid " + std::to_string(p.sid) +
                                         " row " + std::to_string(p.row) +
                                         " is not a row of rows_may_be_invalid with a packet in expect_" + name +
                                         ".txt");
            if (!(packet_byte(p.words, 1) & 1))
                throw std::runtime_error(std::string("invalid_") + name + ".txt has a packet without the INVALID flag");
        }
        // other packets a row may arrive as, each belonging to a row of the expect file
        std::string alternative_path = c.dir + "/alternative_" + name + ".txt";
        if (std::ifstream(alternative_path)) {
            load_packets(alternative_path, c.alternative[link]);
            for (const Packet& p : c.alternative[link]) {
                bool expected = false;
                for (const Packet& e : c.expect[link]) expected |= e.sid == p.sid && e.row == p.row;
                if (!expected)
                    throw std::runtime_error(std::string("alternative_") + name + ".txt: sid " +
                                             std::to_string(p.sid) + " row " + std::to_string(p.row) +
                                             " has no packet in expect_" + name + ".txt");
            }
        }
        // a loss row has its expected packet and exactly one built without its group
        std::string loss_path = c.dir + "/loss_" + name + ".txt";
        if (std::ifstream(loss_path)) load_packets(loss_path, c.loss[link]);
        for (const Packet& p : c.loss[link]) {
            bool listed = false, expected = false;
            for (const LossRow& l : c.loss_rows) listed |= l.sid == p.sid && l.row == p.row;
            for (const Packet& e : c.expect[link]) expected |= e.sid == p.sid && e.row == p.row;
            if (!listed || !expected)
                throw std::runtime_error(std::string("loss_") + name + ".txt: sid " + std::to_string(p.sid) + " row " +
                                         std::to_string(p.row) + " is not a loss row with a packet in expect_" + name +
                                         ".txt");
        }
        for (const LossRow& l : c.loss_rows) {
            int found = 0, expected = 0;
            for (const Packet& p : c.loss[link]) found += p.sid == l.sid && p.row == l.row;
            for (const Packet& e : c.expect[link]) expected += e.sid == l.sid && e.row == l.row;
            if (found != expected)
                throw std::runtime_error(std::string("loss_") + name + ".txt: " + std::to_string(found) +
                                         " packets for loss row sid " + std::to_string(l.sid) + " row " +
                                         std::to_string(l.row));
        }
        if ((long)c.expect[link].size() != c.rows_expected[link])
            throw std::runtime_error(std::string(link ? "expect_b" : "expect_a") + ".txt has " +
                                     std::to_string(c.expect[link].size()) + " packets, case.json says " +
                                     std::to_string(c.rows_expected[link]));
    }
    return c;
}
