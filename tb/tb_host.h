// Ethernet host behind an RGMII PHY, for the top-level testbench
#pragma once
#include <cstdint>
#include <deque>
#include <functional>
#include <string>
#include <vector>

struct HostReply {
    bool answered = false;  // false when no reply came within the timeout
    uint32_t sequence = 0;
    uint8_t opcode = 0;
    uint8_t status = 0;
    uint16_t count = 0;
    uint16_t address = 0;
    uint16_t session = 0;
    std::vector<uint32_t> words;  // register read data
    std::vector<uint8_t> bytes;   // payload after the 16-byte header
};

// Reply status of the host port
enum HostStatus : uint8_t {
    STATUS_OK = 0,
    STATUS_REFUSED = 1,
    STATUS_ADDRESS = 2,
    STATUS_TIMEOUT = 3,
    STATUS_RESET = 4,
    STATUS_LENGTH = 5,
    STATUS_OPCODE = 6,
    STATUS_BUSY = 7,
    STATUS_RANGE = 8,
    STATUS_SESSION = 9,
};

constexpr uint8_t OPCODE_READ = 0x01;
constexpr uint8_t OPCODE_WRITE = 0x02;
constexpr uint8_t OPCODE_CAPTURE = 0x03;
constexpr uint8_t OPCODE_OPEN_SESSION = 0x04;

class HostPort {
public:
    using Done = std::function<void(const HostReply&)>;

    // The PHY's receive clock, with the same edges as a square wave of that phase and offset
    HostPort(double mhz = 125.0, double ppm = 0.0, double phase_ps = 0.0);

    // Commands numbered by the host's own counter, sent one at a time in order
    void read(uint16_t address, uint16_t count, Done done);
    void write(uint16_t address, const std::vector<uint32_t>& data, Done done);
    void capture_read(int slot, uint32_t first_record, uint16_t count, Done done);

    void raw(uint32_t sequence, uint8_t opcode, uint16_t count, uint16_t address, uint32_t first_record,
             uint16_t session, const std::vector<uint32_t>& data, Done done);
    void open_session(Done done);
    void restart(uint32_t next_sequence);

    bool idle() const;

    // Receive pins: the next change, at every quarter of a clock period
    double next_ps() const { return next_ps_; }
    void rx_edge(double now_ps);
    int rxc = 0, rx_ctl = 0, rxd = 0;

    // Transmit pins, after every evaluation of the design
    void tx_sample(double now_ps, int txc, int tx_ctl, int txd);

    // The PHY keeps its receive side quiet while its reset is low
    void phy_reset(bool in_reset, double now_ps);

    double timeout_ps = 2e9;
    double arp_retry_ps = 100e6;
    uint16_t next_session = 0;  // session field of numbered commands
    uint32_t next_sequence = 1;

    uint64_t host_mac = 0x020000000010ull;
    uint32_t host_ip = 0xC0A80A01;
    uint16_t host_udp_port = 0xC001;
    uint64_t board_mac = 0;  // learned from the ARP reply
    uint32_t board_ip = 0xC0A80A32;
    uint64_t expected_board_mac = 0x0241534D0001ull;
    bool udp_checksum = true;

    long frames_sent = 0, frames_received = 0, bad_frames = 0;
    long commands_sent = 0, replies = 0, stray_replies = 0, timeouts = 0, arp_requests = 0;
    std::vector<std::string> problems;  // first few faults seen on the transmit pins

    std::string describe() const;

private:
    struct Command {
        bool numbered = true;
        uint32_t sequence = 0;
        uint8_t opcode = 0;
        uint16_t count = 0, address = 0, session = 0;
        uint32_t first = 0;
        std::vector<uint32_t> data;
        Done done;
    };

    void poll(double now_ps);
    void send_frame(const std::vector<uint8_t>& frame);
    void send_arp_request();
    void send_command(Command& command);
    void finish_frame(double now_ps);
    void take_reply(const std::vector<uint8_t>& body, double now_ps);
    void take_arp(const std::vector<uint8_t>& body);
    void problem(const std::string& text);

    // Receive pins
    double quarter_ps_;
    double next_ps_;
    int quarter_ = 0;  // 0 low nibble, 1 rising edge, 2 high nibble, 3 falling edge
    std::deque<uint16_t> line_;  // bit 8 enable, bit 9 error, bits 7:0 data
    uint16_t symbol_ = 0;
    bool phy_in_reset_ = true;
    double phy_ready_ps_ = -1;

    // Host state
    std::deque<Command> queue_;
    bool outstanding_ = false;
    Command current_;
    double deadline_ps_ = 0;
    bool waiting_arp_ = false, arp_pending_ = false;
    double arp_deadline_ps_ = 0, arp_started_ps_ = 0;
    uint16_t ip_identification_ = 0x1000;

    // Transmit pins
    int last_txc_ = 0;
    bool have_low_ = false;
    int low_nibble_ = 0, low_enable_ = 0;
    bool in_frame_ = false;
    long idle_bytes_ = 1000;
    bool frame_error_ = false;
    std::vector<uint8_t> frame_;
};

// Single register accesses gathered into host commands: consecutive addresses of one kind
// go out as one read or write command
class HostRegisterQueue {
public:
    using Reply = std::function<void(bool error, uint32_t rdata)>;

    explicit HostRegisterQueue(HostPort& host) : host_(host) {}

    void write(uint16_t address, uint32_t data, const std::string& origin, Reply reply = nullptr);
    void read(uint16_t address, const std::string& origin, Reply reply);
    bool idle() const { return queue_.empty() && !busy_ && host_.idle(); }
    bool busy() const { return busy_; }
    void poll();

    long completed = 0, errors = 0, timeouts = 0, resent = 0, commands = 0;
    int max_count = 64;

private:
    struct Access {
        bool write = false;
        uint16_t address = 0;
        uint32_t data = 0;
        std::string origin;
        Reply reply;
    };

    HostPort& host_;
    std::deque<Access> queue_;
    bool busy_ = false;
};
