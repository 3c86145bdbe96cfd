// Capture cases: expected records against the SDRAM contents and the host port's readout
#include "tb_capture.h"

#include <algorithm>
#include <cstdio>
#include <fstream>
#include <sstream>
#include <stdexcept>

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
    lines_ = (long)capture.at("lines").integer();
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

void CaptureCheck::fail(const std::string& text) {
    failures_.push_back(text);
}

void CaptureCheck::read_registers(const Read& read) {
    registers_pending_ = 4;
    auto done = [this](long* target) {
        return [this, target](bool error, uint32_t rdata) {
            registers_pending_--;
            if (error) register_error_ = true;
            else *target = rdata;
        };
    };
    read(REG_CAPTURE_STATUS, done(&status_));
    read(REG_CAPTURE_COUNT, done(&counts_[0]));
    read(REG_CAPTURE_COUNT + 1, done(&counts_[1]));
    read(REG_TRIGGER_COUNT, done(&triggers_));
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

void CaptureCheck::check_sdram(const Word& word) {
    sdram_done_ = true;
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

void CaptureCheck::check_readout(int slot, uint32_t first, const std::vector<uint8_t>& bytes, int status, int count) {
    uint32_t wanted = 0;
    for (const CaptureRange& r : readout_)
        if (r.slot == slot && first >= r.first && first < r.first + r.count)
            wanted = std::min<uint32_t>(CAPTURE_READ_MAX, r.first + r.count - first);
    if (status != 0 || count != (int)wanted || bytes.size() != (size_t)count * CAPTURE_RECORD_BYTES) {
        read_short_++;
        if (reported_ < 12) {
            reported_++;
            std::printf("capture readout: slot %d from record %u gave status %d, %d records in %zu bytes, "
                        "expected status 0 and %u records\n", slot, first, status, count, bytes.size(), wanted);
        }
    }
    for (int n = 0; n < count && (size_t)(n + 1) * CAPTURE_RECORD_BYTES <= bytes.size(); n++) {
        if (first + n >= slots_[slot].records.size()) break;
        read_checked_++;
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
    if (register_error_ || registers_pending_ != 0 || status_ < 0)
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
                "%ld read back through the host port, %ld mismatching, %ld readouts short or refused\n",
                sdram_checked_, sdram_mismatched_, sdram_extra_, read_checked_, read_mismatched_, read_short_);
    if (!sdram_done_) failures.push_back("capture records were not checked in the SDRAM model");
    if (sdram_mismatched_) failures.push_back("capture records in the SDRAM differ from the model");
    if (sdram_extra_) failures.push_back("capture records written past the count");
    if (read_mismatched_) failures.push_back("capture records read through the host port differ from the model");
    if (read_short_) failures.push_back("capture readouts short or refused");
    if (!readout_.empty() && read_checked_ == 0 && read_short_ == 0)
        failures.push_back("capture records were not read through the host port");
    for (const std::string& f : failures_) failures.push_back(f);
}
