// Ethernet host behind an RGMII PHY, for the top-level testbench
#include "tb_host.h"

#include <cstdio>
#include <memory>

namespace {

uint32_t crc32(const std::vector<uint8_t>& data, size_t first, size_t count) {
    uint32_t c = 0xFFFFFFFF;
    for (size_t k = first; k < first + count; k++) {
        c ^= data[k];
        for (int i = 0; i < 8; i++) c = (c & 1) ? (c >> 1) ^ 0xEDB88320 : c >> 1;
    }
    return ~c;
}

// Ones' complement sum of 16-bit big-endian words, not folded
uint32_t ones_sum(const std::vector<uint8_t>& data, size_t first, size_t count, uint32_t start = 0) {
    uint32_t s = start;
    for (size_t i = 0; i < count; i++) s += (i % 2 == 0) ? data[first + i] << 8 : data[first + i];
    return s;
}

uint16_t fold(uint32_t s) {
    while (s >> 16) s = (s & 0xFFFF) + (s >> 16);
    return (uint16_t)s;
}

void put(std::vector<uint8_t>& frame, uint64_t value, int bytes) {
    for (int i = bytes - 1; i >= 0; i--) frame.push_back((uint8_t)(value >> (8 * i)));
}

uint64_t get(const std::vector<uint8_t>& frame, size_t first, int bytes) {
    uint64_t value = 0;
    for (int i = 0; i < bytes; i++) value = value << 8 | frame[first + i];
    return value;
}

constexpr uint16_t COMMAND_PORT = 0x4153;
constexpr int GAP_BYTES = 12;
constexpr size_t PROBLEMS_KEPT = 16;

}  // namespace

HostPort::HostPort(double mhz, double ppm, double phase_ps) {
    quarter_ps_ = 2.5e5 / (mhz * (1.0 + ppm * 1e-6));
    next_ps_ = phase_ps;
    quarter_ = 1;
}

void HostPort::problem(const std::string& text) {
    bad_frames++;
    if (problems.size() < PROBLEMS_KEPT) problems.push_back(text);
    std::printf("host: %s\n", text.c_str());
}

std::string HostPort::describe() const {
    char text[256];
    std::snprintf(text, sizeof text,
                  "%ld frames sent, %ld received, %ld faulty, %ld commands, %ld replies, %ld stray replies, "
                  "%ld time-outs, %ld replies dropped as lost, %ld ARP requests",
                  frames_sent, frames_received, bad_frames, commands_sent, replies, stray_replies, timeouts,
                  lost_replies, arp_requests);
    return text;
}

// Commands

void HostPort::read(uint16_t address, uint16_t count, Done done) {
    numbered(OPCODE_READ, count, address, 0, {}, done);
}

void HostPort::write(uint16_t address, const std::vector<uint32_t>& data, Done done) {
    numbered(OPCODE_WRITE, (uint16_t)data.size(), address, 0, data, done);
}

void HostPort::capture_read(int slot, uint32_t first_record, uint16_t count, Done done) {
    numbered(OPCODE_CAPTURE, count, (uint16_t)slot, first_record, {}, done);
}

void HostPort::numbered(uint8_t opcode, uint16_t count, uint16_t address, uint32_t first_record,
                        const std::vector<uint32_t>& data, Done done, int station, int lose_replies,
                        double timeout_ps, int sender) {
    Command c;
    c.station = station;
    c.sender = sender;
    c.lose_replies = lose_replies;
    c.timeout_ps = timeout_ps;
    c.opcode = opcode;
    c.count = count;
    c.address = address;
    c.first = first_record;
    c.data = data;
    c.done = done;
    senders_[sender].queue.push_back(c);
}

void HostPort::raw(uint32_t sequence, uint8_t opcode, uint16_t count, uint16_t address, uint32_t first_record,
                   uint16_t session, const std::vector<uint32_t>& data, Done done, double timeout_ps, int station,
                   int lose_replies, int sender) {
    Command c;
    c.numbered = false;
    c.station = station;
    c.sender = sender;
    c.lose_replies = lose_replies;
    c.timeout_ps = timeout_ps;
    c.sequence = sequence;
    c.opcode = opcode;
    c.count = count;
    c.address = address;
    c.first = first_record;
    c.session = session;
    c.data = data;
    c.done = done;
    senders_[sender].queue.push_back(c);
}

// splitmix64, high half
uint32_t HostPort::draw_open() {
    uint64_t z = (open_state_ += 0x9E3779B97F4A7C15ull);
    z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
    z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
    z ^= z >> 31;
    return (uint32_t)(z >> 32);
}

void HostPort::open_session(Done done, int station, int lose_replies, double timeout_ps, int sender) {
    senders_[sender].queue.push_back(open_command(done, station, lose_replies, timeout_ps, 1, sender));
}

// The open names the station's session, 0 when it knows none. A SESSION reply carries the
// board's session, and the open goes again at once with the same number, naming that session.
HostPort::Command HostPort::open_command(Done done, int station, int lose_replies, double timeout_ps, int opens,
                                         int sender) {
    Command c;
    c.open = true;
    c.station = station;
    c.sender = sender;
    c.lose_replies = lose_replies;
    c.timeout_ps = timeout_ps;
    c.opcode = OPCODE_OPEN_SESSION;
    c.done = [this, done, station, timeout_ps, opens, sender](const HostReply& answer) {
        HostReply reply = answer;
        reply.opens = opens;
        HostStation& s = stations[station];
        bool open_reply = reply.answered && reply.opcode == (OPCODE_OPEN_SESSION | 0x80);
        if (open_reply && reply.status == STATUS_SESSION && opens == 1) {
            std::printf("host %d: open %08X refused, the board is in session %u\n", station, reply.command_sequence,
                        reply.session);
            s.next_session = reply.session;
            senders_[sender].queue.push_front(open_command(done, station, 0, timeout_ps, 2, sender));
            return;
        }
        if (open_reply && reply.status == STATUS_OK) {
            s.next_session = reply.session;
            s.next_sequence = 1;
            s.open_drawn = false;
        }
        if (done) done(reply);
    };
    return c;
}

// A command of the station still queued or waiting is forgotten, and its late reply counts as stray
void HostPort::restart(uint32_t sequence, int station) {
    size_t forgotten = 0;
    for (Sender& sender : senders_) {
        for (auto it = sender.queue.begin(); it != sender.queue.end();) {
            if (it->station == station) {
                it = sender.queue.erase(it);
                forgotten++;
            } else {
                ++it;
            }
        }
        if (sender.outstanding && sender.current.station == station) {
            sender.outstanding = false;
            forgotten++;
        }
    }
    if (forgotten) std::printf("host %d: restarted with %zu commands queued or waiting\n", station, forgotten);
    if (station == 0) {
        waiting_arp_ = false;
        arp_pending_ = false;
        board_mac = 0;
    }
    HostStation& s = stations[station];
    s.next_sequence = sequence;
    s.next_session = 0;
    s.open_drawn = false;
}

bool HostPort::idle() const {
    for (const Sender& sender : senders_)
        if (!sender.queue.empty() || sender.outstanding) return false;
    return true;
}

void HostPort::phy_reset(bool in_reset, double now_ps) {
    // Link up some time after the PHY leaves reset
    if (phy_in_reset_ && !in_reset) phy_ready_ps_ = now_ps + 2e6;
    phy_in_reset_ = in_reset;
}

// Receive pins

void HostPort::rx_edge(double now_ps) {
    switch (quarter_) {
        case 0:
            poll(now_ps);
            symbol_ = 0;
            if (!line_.empty()) {
                symbol_ = line_.front();
                line_.pop_front();
            }
            rxd = symbol_ & 0xF;
            rx_ctl = (symbol_ >> 8) & 1;
            break;
        case 1:
            rxc = 1;
            break;
        case 2:
            rxd = (symbol_ >> 4) & 0xF;
            rx_ctl = ((symbol_ >> 8) ^ (symbol_ >> 9)) & 1;
            break;
        default:
            rxc = 0;
            break;
    }
    quarter_ = (quarter_ + 1) & 3;
    next_ps_ += quarter_ps_;
}

void HostPort::poll(double now_ps) {
    now_ps_ = now_ps;
    for (size_t i = 0; i < timers_.size();) {
        if (timers_[i].first > now_ps) {
            i++;
            continue;
        }
        auto action = timers_[i].second;
        timers_.erase(timers_.begin() + i);
        action();
    }

    for (Sender& sender : senders_) expire(sender, now_ps);
    if (phy_in_reset_ || now_ps < phy_ready_ps_ || !line_.empty()) return;

    if (waiting_arp_ && now_ps > arp_deadline_ps_) {
        waiting_arp_ = false;
        if (now_ps - arp_started_ps_ > timeout_ps) {
            problem("no ARP reply from the board");
            for (Sender& sender : senders_) {
                std::deque<Command> failed;
                failed.swap(sender.queue);
                for (Command& c : failed) {
                    HostReply reply;
                    reply.received_ps = now_ps;
                    if (c.done) c.done(reply);
                }
            }
            return;
        }
    }
    if (waiting_arp_) return;

    // One frame at a time on the wire, sender 0 first
    Sender* ready = nullptr;
    for (Sender& sender : senders_) {
        if (!sender.outstanding && !sender.queue.empty()) {
            ready = &sender;
            break;
        }
    }
    if (!ready) return;

    if (board_mac == 0) {
        if (arp_requests == 0 || !arp_pending_) arp_started_ps_ = now_ps;
        arp_pending_ = true;
        send_arp_request();
        waiting_arp_ = true;
        arp_deadline_ps_ = now_ps + arp_retry_ps;
        return;
    }
    arp_pending_ = false;

    Command& current = ready->current;
    current = ready->queue.front();
    ready->queue.pop_front();
    HostStation& station = stations[current.station];
    if (current.open) {
        if (!station.open_drawn) {
            station.open_sequence = draw_open();
            station.open_drawn = true;
        }
        current.sequence = station.open_sequence;
        current.session = station.next_session;
    } else if (current.numbered) {
        current.sequence = station.next_sequence++;
        current.session = station.next_session;
    }
    current.open = current.numbered = false;
    current.sends++;
    send_command(current);
    current.sent_ps = now_ps + (line_.size() - GAP_BYTES) * 4 * quarter_ps_;
    ready->outstanding = true;
    ready->deadline_ps = now_ps + line_.size() * 4 * quarter_ps_ + (current.timeout_ps > 0 ? current.timeout_ps : timeout_ps);
}

// A command whose reply was lost goes again with its number, and one that gets none at all fails
void HostPort::expire(Sender& sender, double now_ps) {
    if (!sender.outstanding || now_ps <= sender.deadline_ps) return;
    Command& current = sender.current;
    sender.outstanding = false;
    if (current.sends <= current.lose_replies) {
        std::printf("host %d: command %08X sent again at %.3f us\n", current.station, current.sequence,
                    now_ps * 1e-6);
        sender.queue.push_front(current);
        return;
    }
    timeouts++;
    std::printf("host: no reply to command %u (opcode %02X, address %04X) at %.3f us\n", current.sequence,
                current.opcode, current.address, now_ps * 1e-6);
    HostReply reply;
    reply.received_ps = now_ps;
    reply.command_sequence = current.sequence;
    reply.command_session = current.session;
    reply.sends = current.sends;
    reply.sent_ps = current.sent_ps;
    Done done = current.done;
    if (done) done(reply);
}

void HostPort::send_frame(const std::vector<uint8_t>& body) {
    std::vector<uint8_t> frame = body;
    while (frame.size() < 60) frame.push_back(0);
    uint32_t fcs = crc32(frame, 0, frame.size());
    for (int i = 0; i < 7; i++) line_.push_back(0x100 | 0x55);
    line_.push_back(0x100 | 0xD5);
    for (uint8_t b : frame) line_.push_back(0x100 | b);
    for (int i = 0; i < 4; i++) line_.push_back(0x100 | ((fcs >> (8 * i)) & 0xFF));
    for (int i = 0; i < GAP_BYTES; i++) line_.push_back(0);
    frames_sent++;
}

void HostPort::send_arp_request() {
    std::vector<uint8_t> frame;
    put(frame, 0xFFFFFFFFFFFFull, 6);
    put(frame, stations[0].mac, 6);
    put(frame, 0x0806, 2);
    put(frame, 0x0001080006040001ull, 8);
    put(frame, stations[0].mac, 6);
    put(frame, stations[0].ip, 4);
    put(frame, 0, 6);
    put(frame, board_ip, 4);
    send_frame(frame);
    arp_requests++;
}

void HostPort::send_command(Command& c) {
    const HostStation& station = stations[c.station];
    std::vector<uint8_t> payload;
    put(payload, c.sequence, 4);
    put(payload, c.opcode, 1);
    put(payload, 0, 1);
    put(payload, c.count, 2);
    put(payload, c.address, 2);
    put(payload, c.first, 4);
    put(payload, c.session, 2);
    for (uint32_t word : c.data) put(payload, word, 4);

    std::vector<uint8_t> frame;
    put(frame, board_mac, 6);
    put(frame, station.mac, 6);
    put(frame, 0x0800, 2);
    size_t ip_start = frame.size();
    uint16_t total = (uint16_t)(28 + payload.size());
    put(frame, 0x4500, 2);
    put(frame, total, 2);
    put(frame, ip_identification_++, 2);
    put(frame, 0x4000, 2);
    put(frame, 0x4011, 2);
    put(frame, 0, 2);
    put(frame, station.ip, 4);
    put(frame, board_ip, 4);
    uint16_t ip_checksum = ~fold(ones_sum(frame, ip_start, 20));
    frame[ip_start + 10] = ip_checksum >> 8;
    frame[ip_start + 11] = ip_checksum & 0xFF;

    size_t udp_start = frame.size();
    uint16_t udp_length = (uint16_t)(8 + payload.size());
    put(frame, station.udp_port, 2);
    put(frame, COMMAND_PORT, 2);
    put(frame, udp_length, 2);
    put(frame, 0, 2);
    frame.insert(frame.end(), payload.begin(), payload.end());
    if (udp_checksum) {
        uint32_t pseudo = (station.ip >> 16) + (station.ip & 0xFFFF) + (board_ip >> 16) + (board_ip & 0xFFFF) + 17 +
                          udp_length;
        uint16_t checksum = ~fold(ones_sum(frame, udp_start, udp_length, pseudo));
        if (checksum == 0) checksum = 0xFFFF;
        frame[udp_start + 6] = checksum >> 8;
        frame[udp_start + 7] = checksum & 0xFF;
    }
    send_frame(frame);
    commands_sent++;
}

// Transmit pins

// The data leave with their clock edge, so the values seen just after an edge belong to it:
// the low nibble and TX_EN after the rising edge, the high nibble and TX_EN ^ TX_ER after the falling one.
void HostPort::tx_sample(double now_ps, int txc, int tx_ctl, int txd) {
    if (txc == last_txc_) return;
    last_txc_ = txc;
    if (txc) {
        low_nibble_ = txd & 0xF;
        low_enable_ = tx_ctl & 1;
        have_low_ = true;
        return;
    }
    if (!have_low_) return;
    have_low_ = false;
    uint8_t data = (uint8_t)((txd & 0xF) << 4 | low_nibble_);
    bool error = ((tx_ctl & 1) ^ low_enable_) != 0;
    if (low_enable_) {
        if (!in_frame_) {
            if (idle_bytes_ < GAP_BYTES)
                problem("gap of " + std::to_string(idle_bytes_) + " bytes before a frame");
            in_frame_ = true;
            frame_error_ = false;
            frame_.clear();
        }
        if ((long)frame_.size() == damage_tx_byte) data ^= 1;
        frame_.push_back(data);
        if (error) frame_error_ = true;
    } else {
        if (in_frame_) {
            in_frame_ = false;
            idle_bytes_ = 0;
            finish_frame(now_ps);
        }
        idle_bytes_++;
    }
}

void HostPort::finish_frame(double now_ps) {
    char at[48];
    std::snprintf(at, sizeof at, " at %.3f us", now_ps * 1e-6);
    size_t n = frame_.size();
    if (frame_error_) {
        problem(std::string("TX_ER in a frame") + at);
        return;
    }
    if (n < 8 + 64) {
        problem("short frame of " + std::to_string(n) + " bytes" + at);
        return;
    }
    for (int i = 0; i < 7; i++) {
        if (frame_[i] != 0x55) {
            problem(std::string("bad preamble") + at);
            return;
        }
    }
    if (frame_[7] != 0xD5) {
        problem(std::string("no SFD after the preamble") + at);
        return;
    }
    uint32_t fcs = crc32(frame_, 8, n - 12);
    uint32_t sent = (uint32_t)frame_[n - 4] | frame_[n - 3] << 8 | frame_[n - 2] << 16 | (uint32_t)frame_[n - 1] << 24;
    if (fcs != sent) {
        problem(std::string("bad FCS") + at);
        return;
    }
    frames_received++;
    std::vector<uint8_t> body(frame_.begin() + 8, frame_.end() - 4);
    uint16_t ethertype = (uint16_t)get(body, 12, 2);
    if (ethertype == 0x0806) take_arp(body);
    else if (ethertype == 0x0800) take_reply(body, now_ps);
    else problem("frame of ethertype " + std::to_string(ethertype) + at);
}

void HostPort::take_arp(const std::vector<uint8_t>& body) {
    const HostStation& host = stations[0];
    if (get(body, 0, 6) != host.mac || get(body, 14, 8) != 0x0001080006040002ull ||
        get(body, 28, 4) != board_ip || get(body, 32, 6) != host.mac || get(body, 38, 4) != host.ip) {
        problem("ARP frame that is not a reply to us");
        return;
    }
    uint64_t sender = get(body, 22, 6);
    if (get(body, 6, 6) != sender) problem("ARP reply from another source address than it announces");
    if (expected_board_mac && sender != expected_board_mac) {
        char text[96];
        std::snprintf(text, sizeof text, "ARP reply gives the board MAC %012llX, expected %012llX",
                      (unsigned long long)sender, (unsigned long long)expected_board_mac);
        problem(text);
    }
    board_mac = sender;
    waiting_arp_ = false;
}

void HostPort::take_reply(const std::vector<uint8_t>& body, double now_ps) {
    if (body.size() < 42) {
        problem("IPv4 frame too short for UDP");
        return;
    }
    uint16_t total = (uint16_t)get(body, 16, 2);
    uint16_t udp_length = (uint16_t)get(body, 38, 2);
    const char* fault = nullptr;
    int addressee = get(body, 0, 6) == stations[0].mac ? 0 : get(body, 0, 6) == stations[1].mac ? 1 : -1;
    const HostStation& host = stations[addressee < 0 ? 0 : addressee];
    if (addressee < 0) fault = "not addressed to a host's MAC";
    else if (board_mac && get(body, 6, 6) != board_mac) fault = "from another MAC than the board's";
    else if (body[14] != 0x45) fault = "IPv4 header not of 20 bytes";
    else if (fold(ones_sum(body, 14, 20)) != 0xFFFF) fault = "bad IPv4 header checksum";
    else if (body[23] != 17) fault = "not UDP";
    else if ((get(body, 20, 2) & 0x3FFF) != 0) fault = "fragmented";
    else if (get(body, 26, 4) != board_ip || get(body, 30, 4) != host.ip) fault = "wrong IPv4 addresses";
    else if (get(body, 34, 2) != COMMAND_PORT || get(body, 36, 2) != host.udp_port) fault = "wrong UDP ports";
    else if (get(body, 40, 2) != 0) fault = "UDP checksum not zero";
    else if (udp_length != total - 20 || 14u + total > body.size()) fault = "lengths disagree";
    else if (udp_length < 8 + 16) fault = "payload shorter than a reply header";
    if (fault) {
        problem(std::string("reply frame ") + fault);
        return;
    }

    HostReply reply;
    reply.answered = true;
    reply.received_ps = now_ps;
    reply.sequence = (uint32_t)get(body, 42, 4);
    reply.opcode = body[46];
    reply.status = body[47];
    reply.count = (uint16_t)get(body, 48, 2);
    reply.address = (uint16_t)get(body, 50, 2);
    reply.session = (uint16_t)get(body, 56, 2);
    reply.bytes.assign(body.begin() + 58, body.begin() + 42 + (udp_length - 8));
    if (reply.opcode == (OPCODE_READ | 0x80)) {
        if (reply.bytes.size() != 4u * reply.count) problem("read reply length does not match its count");
        for (size_t i = 0; i + 4 <= reply.bytes.size(); i += 4) reply.words.push_back((uint32_t)get(reply.bytes, i, 4));
    }
    replies++;
    Sender* waiting = nullptr;
    for (Sender& sender : senders_) {
        if (sender.outstanding && reply.sequence == sender.current.sequence && addressee == sender.current.station) {
            waiting = &sender;
            break;
        }
    }
    if (!waiting) {
        stray_replies++;
        std::printf("host %d: reply to command %08X, which is not waiting for one\n", addressee, reply.sequence);
        return;
    }
    Command& current = waiting->current;
    if (current.sends <= current.lose_replies) {
        lost_replies++;
        std::printf("host %d: reply to command %08X lost on its way\n", addressee, reply.sequence);
        return;
    }
    waiting->outstanding = false;
    reply.command_sequence = current.sequence;
    reply.command_session = current.session;
    reply.sends = current.sends;
    reply.sent_ps = current.sent_ps;

    // SESSION for a command of the host's own session means that another host or a power cycle
    // moved the board on, so the host forgets its session and its open number
    HostStation& station = stations[addressee];
    if (reply.status == STATUS_SESSION && current.opcode != OPCODE_OPEN_SESSION &&
        current.session == station.next_session) {
        std::printf("host %d: session %u refused, the board is in another\n", addressee, current.session);
        station.next_session = 0;
        station.open_drawn = false;
    }
    Done done = current.done;
    if (done) done(reply);
}

// Register accesses merged into commands

void HostRegisterQueue::write(uint16_t address, uint32_t data, const std::string& origin, Reply reply) {
    queue_.push_back({true, address, data, origin, reply});
}

void HostRegisterQueue::read(uint16_t address, const std::string& origin, Reply reply) {
    queue_.push_back({false, address, 0, origin, reply});
}

void HostRegisterQueue::poll() {
    if (busy_ || queue_.empty() || !host_.idle()) return;
    auto batch = std::make_shared<std::vector<Access>>();
    batch->push_back(queue_.front());
    queue_.pop_front();
    bool write = batch->front().write;
    uint16_t address = batch->front().address;
    while (!queue_.empty() && (int)batch->size() < max_count && queue_.front().write == write &&
           queue_.front().address == (uint16_t)(address + batch->size())) {
        batch->push_back(queue_.front());
        queue_.pop_front();
    }
    busy_ = true;
    commands++;

    // Accesses after a failed one were not run, and go back to the head of the queue
    auto done = [this, batch](const HostReply& reply) {
        busy_ = false;
        std::vector<Access>& accesses = *batch;
        if (!reply.answered) {
            for (Access& a : accesses) {
                timeouts++;
                std::printf("register %s %04X (%s) got no reply over Ethernet\n", a.write ? "write" : "read",
                            a.address, a.origin.c_str());
                if (a.reply) a.reply(true, 0xFFFFFFFF);
            }
            return;
        }
        size_t done_count = std::min<size_t>(reply.count, accesses.size());
        for (size_t i = 0; i < done_count; i++) {
            completed++;
            uint32_t rdata = 0;
            if (!accesses[i].write) rdata = i < reply.words.size() ? reply.words[i] : 0xFFFFFFFF;
            if (accesses[i].reply) accesses[i].reply(false, rdata);
        }
        if (done_count == accesses.size()) return;
        size_t resume = done_count;
        if (reply.status != STATUS_OK) {
            Access& a = accesses[done_count];
            completed++;
            uint32_t code = reply.status <= STATUS_RESET ? reply.status : 0x100u | reply.status;
            if (a.write) {
                errors++;
                if (errors <= 8)
                    std::printf("register write %04X = %08X (%s) ended with status %u\n", a.address, a.data,
                                a.origin.c_str(), reply.status);
            }
            if (a.reply) a.reply(true, code);
            resume++;
        }
        resent += accesses.size() - resume;
        for (size_t i = accesses.size(); i > resume; i--) queue_.push_front(accesses[i - 1]);
    };

    if (write) {
        std::vector<uint32_t> data;
        for (const Access& a : *batch) data.push_back(a.data);
        host_.write(address, data, done);
    } else {
        host_.read(address, (uint16_t)batch->size(), done);
    }
}
