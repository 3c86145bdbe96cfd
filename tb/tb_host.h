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
    double received_ps = -1;      // end of the reply frame, or of the wait
    double sent_ps = -1;          // end of the last copy of the command on the PHY's receive pins
    uint32_t command_sequence = 0;  // as the host sent them
    uint16_t command_session = 0;
    int sends = 0;  // copies sent, counting those after a lost reply
    int opens = 0;  // open commands of an open session, 2 when the first was answered SESSION
};

// One host program behind the PHY: its addresses, numbering and session
struct HostStation {
    uint64_t mac = 0;
    uint32_t ip = 0;
    uint16_t udp_port = 0;
    uint32_t next_sequence = 1;
    uint16_t next_session = 0;  // session field of numbered commands, 0 while the host knows none
    bool open_drawn = false;    // an open number is kept until an open succeeds
    uint32_t open_sequence = 0;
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
    void numbered(uint8_t opcode, uint16_t count, uint16_t address, uint32_t first_record,
                  const std::vector<uint32_t>& data, Done done, int station = 0, int lose_replies = 0,
                  double timeout_ps = -1, int sender = 0);

    // The first lose_replies replies are lost on their way, and the command is sent again with its
    // number after each time-out
    void raw(uint32_t sequence, uint8_t opcode, uint16_t count, uint16_t address, uint32_t first_record,
             uint16_t session, const std::vector<uint32_t>& data, Done done, double timeout_ps = -1,
             int station = 0, int lose_replies = 0, int sender = 0);
    void open_session(Done done, int station = 0, int lose_replies = 0, double timeout_ps = -1, int sender = 0);
    void restart(uint32_t next_sequence, int station = 0);

    // Open numbers come from one seeded generator shared by both stations, in the order the
    // opens go out, so that the case generator can predict the sessions
    void seed_opens(uint64_t seed) { open_state_ = seed; }
    uint32_t draw_open();

    bool idle() const;

    // An action at a simulated time, for pauses between commands
    void at(double time_ps, std::function<void()> action) { timers_.push_back({time_ps, action}); }
    double now_ps() const { return now_ps_; }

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

    // Station 1 is a second host program on another machine, which takes the board over.
    // Sender 0 sends the commands of both stations one at a time. Sender 1 is the second host's
    // own, so that its command can reach the board while one of sender 0 waits for its reply,
    // the two frames following each other on the PHY's receive side as through a switch.
    static constexpr int SENDERS = 2;
    HostStation stations[2] = {{0x020000000010ull, 0xC0A80A01, 0xC001}, {0x020000000020ull, 0xC0A80A02, 0xC002}};
    uint64_t board_mac = 0;  // learned from the ARP reply
    uint32_t board_ip = 0xC0A80A32;
    uint64_t expected_board_mac = 0x0241534D0001ull;
    bool udp_checksum = true;
    long damage_tx_byte = -1;  // flips bit 0 of this byte of every frame received, for the self-test

    long frames_sent = 0, frames_received = 0, bad_frames = 0;
    long commands_sent = 0, replies = 0, stray_replies = 0, timeouts = 0, arp_requests = 0, lost_replies = 0;
    std::vector<std::string> problems;  // first few faults seen on the transmit pins

    std::string describe() const;

private:
    struct Command {
        bool numbered = true;
        bool open = false;  // takes the station's open number and session when it goes out
        int station = 0;
        int sender = 0;
        int lose_replies = 0;
        int sends = 0;
        uint32_t sequence = 0;
        uint8_t opcode = 0;
        uint16_t count = 0, address = 0, session = 0;
        uint32_t first = 0;
        std::vector<uint32_t> data;
        double timeout_ps = -1;
        double sent_ps = -1;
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
    Command open_command(Done done, int station, int lose_replies, double timeout_ps, int opens, int sender);

    // Commands waiting to go out and the one waiting for its reply
    struct Sender {
        std::deque<Command> queue;
        bool outstanding = false;
        Command current;
        double deadline_ps = 0;
    };
    void expire(Sender& sender, double now_ps);

    // Receive pins
    double quarter_ps_;
    double next_ps_;
    int quarter_ = 0;  // 0 low nibble, 1 rising edge, 2 high nibble, 3 falling edge
    std::deque<uint16_t> line_;  // bit 8 enable, bit 9 error, bits 7:0 data
    uint16_t symbol_ = 0;
    bool phy_in_reset_ = true;
    double phy_ready_ps_ = -1;

    // Host state
    double now_ps_ = 0;
    std::vector<std::pair<double, std::function<void()>>> timers_;
    Sender senders_[SENDERS];
    bool waiting_arp_ = false, arp_pending_ = false;
    double arp_deadline_ps_ = 0, arp_started_ps_ = 0;
    uint16_t ip_identification_ = 0x1000;
    uint64_t open_state_ = 0;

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
