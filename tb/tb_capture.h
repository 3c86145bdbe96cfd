// Capture cases: trigger pin, capture registers and the records in the SDRAM
#pragma once
#include <cstdint>
#include <functional>
#include <string>
#include <vector>

constexpr int CAPTURE_RECORD_BYTES = 272;
constexpr int CAPTURE_RECORD_WORDS = CAPTURE_RECORD_BYTES / 2;
constexpr uint32_t CAPTURE_SLOT_WORDS = 1u << 23;
constexpr int CAPTURE_READ_MAX = 5;

constexpr uint16_t REG_CAPTURE_STATUS = 0x0803;
constexpr uint16_t REG_CAPTURE_COUNT = 0x0804;
constexpr uint16_t REG_TRIGGER_COUNT = 0x0806;

struct CaptureSlot {
    bool enabled = false;
    int beamlet = -1;
    long long first_line = 0, last_line = 0;
    std::vector<long long> missing_lines;
    std::vector<std::vector<uint8_t>> records;
};

struct CaptureRange {
    int slot = 0;
    uint32_t first = 0, count = 0;
};

class CaptureCheck {
public:
    // Reads the "capture" key of case.json and the record files, if the case has a capture.
    // Throws std::runtime_error naming the file on anything it cannot read.
    void load(const std::string& dir);
    bool active() const { return active_; }

    // Register reads at the end of the case, through the testbench's register master
    using Read = std::function<void(uint16_t address, std::function<void(bool error, uint32_t rdata)>)>;
    void read_registers(const Read& read);
    bool registers_done() const { return registers_pending_ == 0; }
    bool capture_done() const { return status_ >= 0 && (status_ & 3) == 3; }
    long status() const { return status_; }

    // Records as read back, by whichever path: the SDRAM model's memory or the host port
    using Word = std::function<uint16_t(uint32_t word_address)>;
    void check_sdram(const Word& word);
    void check_readout(int slot, uint32_t first, const std::vector<uint8_t>& bytes, int status, int count);
    const std::vector<CaptureRange>& readout() const { return readout_; }

    // Verdict lines and failures at the end of the case
    void report(std::vector<std::string>& failures) const;

private:
    bool compare(const std::string& path, int slot, uint32_t number, const uint8_t* data);
    void fail(const std::string& text);

    bool active_ = false;
    CaptureSlot slots_[2];
    long lines_ = 0;
    long expected_status_ = 3, expected_triggers_ = 1;
    std::vector<CaptureRange> readout_;

    int registers_pending_ = 0;
    long status_ = -1, counts_[2] = {-1, -1}, triggers_ = -1;
    bool register_error_ = false;

    long sdram_checked_ = 0, sdram_mismatched_ = 0, sdram_extra_ = 0;
    long read_checked_ = 0, read_mismatched_ = 0, read_short_ = 0;
    bool sdram_done_ = false;
    std::vector<long long> found_lines_[2];
    std::vector<std::string> failures_;
    int reported_ = 0;
};
