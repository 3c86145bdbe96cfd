// Capture cases: expected records against the SDRAM contents and the host port's readout
#include "tb_capture.h"

#include <algorithm>
#include <cstdio>
#include <fstream>
#include <sstream>
#include <stdexcept>

#include "tb_hooks.h"
#include "tb_host.h"
#include "tb_json.h"

namespace {

std::string file_text(const std::string& path) {
    std::ifstream in(path);
    if (!in) throw std::runtime_error("missing file " + path);
    std::stringstream buffer;
    buffer << in.rdbuf();
    return buffer.str();
}

int hex_value(char c) {
    if (c >= '0' && c <= '9') return c - '0';
    if (c >= 'a' && c <= 'f') return c - 'a' + 10;
    if (c >= 'A' && c <= 'F') return c - 'A' + 10;
    return -1;
}

long long line_of(const uint8_t* record) {
    return (long long)record[4] << 24 | record[5] << 16 | record[6] << 8 | record[7];
}

bool has_magic(const uint8_t* record) { return record[0] == 0x52 && record[1] == 0x43; }

std::string line_list(const std::vector<long long>& lines) {
    if (lines.empty()) return "none";
    std::string text;
    for (size_t i = 0; i < lines.size();) {
        size_t j = i;
        while (j + 1 < lines.size() && lines[j + 1] == lines[j] + 1) j++;
        if (!text.empty()) text += ", ";
        text += std::to_string(lines[i]);
        if (j > i) text += " to " + std::to_string(lines[j]);
        i = j + 1;
    }
    return text;
}

}  // namespace

void CaptureCheck::load(const std::string& dir) {
    JsonValue root = JsonParser(file_text(dir + "/case.json")).parse();
    if (!root.has("capture")) return;
    active_ = true;
    const JsonValue& capture = root.at("capture");
    expected_status_ = (long)capture.at("status").integer();
    expected_triggers_ = (long)capture.at("trigger_count").integer();

    const std::vector<JsonValue>& slots = capture.at("slots").list();
    if (slots.size() != 2) throw std::runtime_error("case.json: capture.slots needs two entries");
    for (int s = 0; s < 2; s++) {
        if (slots[s].kind == JsonValue::NUL) continue;
        CaptureSlot& slot = slots_[s];
        slot.enabled = true;
        slot.beamlet = (int)slots[s].at("beamlet").integer();
        slot.first_line = slots[s].at("first_line").integer();
        slot.last_line = slots[s].at("last_line").integer();
        for (const JsonValue& line : slots[s].at("missing_lines").list()) slot.missing_lines.push_back(line.integer());
        long records = (long)slots[s].at("records").integer();

        std::string path = dir + "/" + slots[s].at("file").str();
        std::ifstream in(path);
        if (!in) throw std::runtime_error("missing file " + path);
        std::string text;
        long number = 0;
        while (std::getline(in, text)) {
            number++;
            if (text.empty() || text[0] == '#') continue;
            std::istringstream fields(text);
            long index = -1, period = -1;
            std::string data;
            fields >> index >> period >> data;
            if (index != (long)slot.records.size() || data.size() != 2 * CAPTURE_RECORD_BYTES)
                throw std::runtime_error(path + ":" + std::to_string(number) + ": bad record line");
            std::vector<uint8_t> bytes(CAPTURE_RECORD_BYTES);
            for (int i = 0; i < CAPTURE_RECORD_BYTES; i++) {
                int high = hex_value(data[2 * i]), low = hex_value(data[2 * i + 1]);
                if (high < 0 || low < 0) throw std::runtime_error(path + ":" + std::to_string(number) + ": bad hex");
                bytes[i] = (uint8_t)(high << 4 | low);
            }
            slot.records.push_back(bytes);
        }
        if ((long)slot.records.size() != records)
            throw std::runtime_error(path + ": " + std::to_string(slot.records.size()) + " records, case.json says " +
                                     std::to_string(records));
    }

    for (const JsonValue& range : capture.at("readout").list()) {
        CaptureRange r;
        r.slot = (int)range.at("slot").integer();
        r.first = (uint32_t)range.at("first").integer();
        r.count = (uint32_t)range.at("count").integer();
        if (r.slot < 0 || r.slot > 1 || !slots_[r.slot].enabled || r.first + r.count > slots_[r.slot].records.size())
            throw std::runtime_error("case.json: capture.readout range outside the expected records");
        readout_.push_back(r);
    }
}

void CaptureCheck::read_back(HostPort& host) {
    host.read(REG_CAPTURE_STATUS, CAPTURE_REGISTERS, [this](const HostReply& reply) {
        check_registers(reply.answered, reply.status, reply.words);
    });
    for (const CaptureRange& range : readout_)
        for (uint32_t first = range.first; first < range.first + range.count; first += CAPTURE_READ_MAX) {
            uint32_t count = std::min<uint32_t>(CAPTURE_READ_MAX, range.first + range.count - first);
            int slot = range.slot;
            read_sent_++;
            host.capture_read(slot, first, (uint16_t)count, [this, slot, first, count](const HostReply& reply) {
                check_readout(slot, first, count, reply.answered, reply.status, reply.count, reply.bytes);
            });
        }
}

void CaptureCheck::check_registers(bool answered, int status, const std::vector<uint32_t>& words) {
    if (!answered || status != 0 || words.size() != CAPTURE_REGISTERS) {
        std::printf("capture registers: read gave %s, status %d, %zu words\n", answered ? "a reply" : "no reply",
                    status, words.size());
        return;
    }
    registers_read_ = true;
    status_ = words[0];
    counts_[0] = words[1];
    counts_[1] = words[2];
    triggers_ = words[3];
}

bool CaptureCheck::compare(const std::string& path, int slot, uint32_t number, const uint8_t* data) {
    const std::vector<uint8_t>& want = slots_[slot].records[number];
    int differ = 0, first = -1;
    for (int i = 0; i < CAPTURE_RECORD_BYTES; i++)
        if (data[i] != want[i]) {
            differ++;
            if (first < 0) first = i;
        }
    if (differ && reported_ < 12) {
        reported_++;
        std::printf("capture %s: slot %d record %u holds line %lld (%s), expected line %lld: %d bytes differ, "
                    "first at byte %d (read %02X, expected %02X)\n",
                    path.c_str(), slot, number, line_of(data), has_magic(data) ? "magic present" : "no magic",
                    line_of(want.data()), differ, first, data[first], want[first]);
    }
    return differ == 0;
}

void CaptureCheck::check_sdram(const Word& word, const SdramWrites& writes) {
    sdram_done_ = true;
    writes_ = writes;
    std::vector<uint8_t> data(CAPTURE_RECORD_BYTES);
    auto fetch = [&](int slot, uint32_t number) {
        uint32_t base = slot * CAPTURE_SLOT_WORDS + CAPTURE_RECORD_WORDS * number;
        for (int w = 0; w < CAPTURE_RECORD_WORDS; w++) {
            uint16_t value = word(base + w);
            data[2 * w] = value >> 8;
            data[2 * w + 1] = value & 0xFF;
        }
    };
    for (int s = 0; s < 2; s++) {
        const CaptureSlot& slot = slots_[s];
        if (!slot.enabled) continue;
        for (uint32_t n = 0; n < slot.records.size(); n++) {
            fetch(s, n);
            sdram_checked_++;
            if (has_magic(data.data())) found_lines_[s].push_back(line_of(data.data()));
            if (!compare("SDRAM", s, n, data.data())) sdram_mismatched_++;
        }

        // Nothing is written past the count
        fetch(s, (uint32_t)slot.records.size());
        if (has_magic(data.data())) {
            sdram_extra_++;
            std::printf("capture SDRAM: slot %d record %zu past the count holds line %lld\n", s, slot.records.size(),
                        line_of(data.data()));
        }
    }
}

void CaptureCheck::check_readout(int slot, uint32_t first, uint32_t wanted, bool answered, int status, int count,
                                 const std::vector<uint8_t>& bytes) {
    if (!answered || status != 0 || count != (int)wanted || bytes.size() != (size_t)count * CAPTURE_RECORD_BYTES) {
        read_short_++;
        if (reported_ < 12) {
            reported_++;
            std::printf("capture readout: slot %d from record %u gave %s, status %d, %d records in %zu bytes, "
                        "expected status 0 and %u records\n", slot, first, answered ? "a reply" : "no reply", status,
                        count, bytes.size(), wanted);
        }
    }
    for (int n = 0; n < count && (size_t)(n + 1) * CAPTURE_RECORD_BYTES <= bytes.size(); n++) {
        if (first + n >= slots_[slot].records.size()) break;
        read_checked_++;
        read_numbers_[slot].push_back(first + n);
        if (!compare("readout", slot, first + n, bytes.data() + n * CAPTURE_RECORD_BYTES)) read_mismatched_++;
    }
}

void CaptureCheck::report(std::vector<std::string>& failures) const {
    if (!active_) return;
    long want_counts[2];
    for (int s = 0; s < 2; s++) want_counts[s] = slots_[s].enabled ? (long)slots_[s].records.size() : 0;
    std::printf("capture registers: status %ld, counts %ld and %ld, trigger count %ld (case: status %ld, "
                "counts %ld and %ld, trigger count %ld)\n", status_, counts_[0], counts_[1], triggers_,
                expected_status_, want_counts[0], want_counts[1], expected_triggers_);
    if (!registers_read_)
        failures.push_back("capture registers could not be read");
    else {
        if (status_ != expected_status_) failures.push_back("CAPTURE_STATUS differs from the case");
        for (int s = 0; s < 2; s++)
            if (counts_[s] != want_counts[s])
                failures.push_back("CAPTURE_COUNT_" + std::to_string(s) + " differs from the case");
        if (triggers_ != expected_triggers_) failures.push_back("TRIGGER_COUNT differs from the case");
    }

    for (int s = 0; s < 2; s++) {
        const CaptureSlot& slot = slots_[s];
        if (!slot.enabled) continue;
        std::vector<long long> missing;
        const std::vector<long long>& found = found_lines_[s];
        for (size_t i = 1; i < found.size(); i++)
            for (long long line = found[i - 1] + 1; line < found[i]; line++) missing.push_back(line);
        std::printf("capture slot %d, beamlet %d: %zu records expected, lines %lld to %lld; in the SDRAM lines "
                    "%lld to %lld, missing %s (case: missing %s)\n", s, slot.beamlet, slot.records.size(),
                    slot.first_line, slot.last_line, found.empty() ? -1LL : found.front(),
                    found.empty() ? -1LL : found.back(), line_list(missing).c_str(),
                    line_list(slot.missing_lines).c_str());
    }

    std::printf("capture records: %ld checked in the SDRAM model, %ld mismatching, %ld written past the count; "
                "%ld read back over Ethernet in %ld commands, %ld mismatching, %ld readouts short or refused\n",
                sdram_checked_, sdram_mismatched_, sdram_extra_, read_checked_, read_sent_, read_mismatched_,
                read_short_);
    // Every record is 17 bursts of 8 words, and nothing else writes the SDRAM. A record cut by a
    // group loss may have some of its pixels written before the writer drops it.
    long records = (long)(slots_[0].records.size() + slots_[1].records.size());
    bool gaps = !slots_[0].missing_lines.empty() || !slots_[1].missing_lines.empty();
    double span_s = (writes_.last_ps - writes_.first_ps) * 1e-12;
    double rate = span_s > 0 ? writes_.bursts * 16.0 / span_s * 1e-6 : 0;
    std::printf("capture bus use: %ld write bursts for %ld records, %.2f MB/s from the first WRITE to the last, "
                "against 80 MB/s of pixels and 175 MB/s usable at 125 MHz\n", writes_.bursts, records, rate);
    if (sdram_done_ && (writes_.bursts < 17 * records || (!gaps && writes_.bursts != 17 * records)))
        failures.push_back("SDRAM write bursts differ from 17 per record");
    if (rate >= 175.0) failures.push_back("capture write rate above the usable 175 MB/s");
    if (!sdram_done_) failures.push_back("capture records were not checked in the SDRAM model");
    if (sdram_mismatched_) failures.push_back("capture records in the SDRAM differ from the model");
    if (sdram_extra_) failures.push_back("capture records written past the count");
    if (read_mismatched_) failures.push_back("capture records read over Ethernet differ from the model");
    if (read_short_) failures.push_back("capture readouts short or refused");
    if (!readout_.empty() && read_sent_ == 0) failures.push_back("capture records were not read over Ethernet");

    // Readout spread per slot
    for (int s = 0; s < 2; s++) {
        long wanted = 0;
        for (const CaptureRange& range : readout_)
            if (range.slot == s) wanted += range.count;
        if (!wanted) continue;
        std::vector<uint32_t> numbers = read_numbers_[s];
        std::sort(numbers.begin(), numbers.end());
        numbers.erase(std::unique(numbers.begin(), numbers.end()), numbers.end());
        uint32_t widest = 0;
        for (size_t i = 1; i < numbers.size(); i++) widest = std::max(widest, numbers[i] - numbers[i - 1]);
        std::printf("capture readout spread: slot %d, %zu of %zu records compared over Ethernet, numbers %lld to "
                    "%lld, widest step %u (case: %ld records)\n", s, numbers.size(), slots_[s].records.size(),
                    numbers.empty() ? -1LL : (long long)numbers.front(),
                    numbers.empty() ? -1LL : (long long)numbers.back(), widest, wanted);
        if ((long)read_numbers_[s].size() != wanted)
            failures.push_back("capture slot " + std::to_string(s) + ": records compared over Ethernet differ in number "
                               "from the case's readout");
    }
}

// Hooks

namespace {

CaptureCheck check;

struct CaptureHooks {
    CaptureHooks() {
        case_hooks().start.push_back([](CaseContext& context) {
            try {
                check.load(context.c.dir);
            } catch (const std::exception& e) {
                context.failures.push_back(std::string("capture files cannot be read: ") + e.what());
            }
            if (check.active() && context.c.host != "ethernet")
                context.failures.push_back("a capture case reads its records over Ethernet and needs \"host\": "
                                           "\"ethernet\"");
        });
        case_hooks().end.push_back([](CaseContext& context) {
            if (check.active() && context.c.host == "ethernet") check.read_back(context.host);
        });
        case_hooks().verdict.push_back([](CaseContext& context) {
            if (check.active()) check.report(context.failures);
        });
    }
} hooks;

}  // namespace

void capture_sdram_check(bool reachable, const CaptureCheck::Word& word, const SdramWrites& writes) {
    if (!check.active()) return;
    if (!reachable) {
        std::printf("capture: the SDRAM model cannot be reached from the testbench\n");
        return;
    }
    check.check_sdram(word, writes);
}
