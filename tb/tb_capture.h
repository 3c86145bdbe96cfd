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

// CAPTURE_STATUS, both counts and TRIGGER_COUNT
constexpr uint16_t REG_CAPTURE_STATUS = 0x0803;
constexpr uint16_t CAPTURE_REGISTERS = 4;

struct CaptureSlot {
    bool enabled = false;
    int beamlet = -1;
    long long first_line = 0, last_line = 0;
    std::vector<long long> missing_lines;
    std::vector<std::vector<uint8_t>> records;
};

// WRITE commands seen by the SDRAM model
struct SdramWrites {
    long bursts = 0;
    double first_ps = -1, last_ps = -1;
};

struct CaptureRange {
    int slot = 0;
    uint32_t first = 0, count = 0;
};

class HostPort;

class CaptureCheck {
public:
    // Reads the "capture" key of case.json and the record files, if the case has a capture.
    // Throws std::runtime_error naming the file on anything it cannot read.
    void load(const std::string& dir);
    bool active() const { return active_; }

    // Capture registers and the records over Ethernet, queued at the end of the case
    void read_back(HostPort& host);

    // Records in the SDRAM model's memory
    using Word = std::function<uint16_t(uint32_t word_address)>;
    void check_sdram(const Word& word, const SdramWrites& writes);

    // Verdict lines and failures at the end of the case
    void report(std::vector<std::string>& failures) const;

private:
    void check_registers(bool answered, int status, const std::vector<uint32_t>& words);
    void check_readout(int slot, uint32_t first, uint32_t wanted, bool answered, int status, int count,
                       const std::vector<uint8_t>& bytes);
    bool compare(const std::string& path, int slot, uint32_t number, const uint8_t* data);

    bool active_ = false;
    CaptureSlot slots_[2];
    long expected_status_ = 3, expected_triggers_ = 1;
    std::vector<CaptureRange> readout_;

    bool registers_read_ = false;
    long status_ = -1, counts_[2] = {-1, -1}, triggers_ = -1;

    long sdram_checked_ = 0, sdram_mismatched_ = 0, sdram_extra_ = 0;
    long read_checked_ = 0, read_mismatched_ = 0, read_short_ = 0, read_sent_ = 0;
    bool sdram_done_ = false;
    SdramWrites writes_;
    std::vector<long long> found_lines_[2];
    std::vector<uint32_t> read_numbers_[2];
    int reported_ = 0;
};

// The testbench main calls this once the run is over, with the SDRAM model's memory if it can reach it
void capture_sdram_check(bool reachable, const CaptureCheck::Word& word, const SdramWrites& writes);
