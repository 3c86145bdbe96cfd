// Minimal JSON reader for case.json
#pragma once
#include <cstdlib>
#include <map>
#include <memory>
#include <stdexcept>
#include <string>
#include <vector>

struct JsonValue {
    enum Kind { NUL, BOOL, NUMBER, STRING, ARRAY, OBJECT } kind = NUL;
    bool boolean = false;
    double number = 0;
    std::string text;
    std::vector<JsonValue> items;
    std::map<std::string, JsonValue> members;

    bool has(const std::string& key) const { return kind == OBJECT && members.count(key); }

    const JsonValue& at(const std::string& key) const {
        auto it = members.find(key);
        if (kind != OBJECT || it == members.end()) throw std::runtime_error("missing key '" + key + "'");
        return it->second;
    }

    double num() const {
        if (kind != NUMBER) throw std::runtime_error("expected a number");
        return number;
    }

    long long integer() const {
        double v = num();
        if (v != (double)(long long)v) throw std::runtime_error("expected an integer");
        return (long long)v;
    }

    const std::string& str() const {
        if (kind != STRING) throw std::runtime_error("expected a string");
        return text;
    }

    const std::vector<JsonValue>& list() const {
        if (kind != ARRAY) throw std::runtime_error("expected a list");
        return items;
    }
};

class JsonParser {
public:
    explicit JsonParser(const std::string& source) : s(source) {}

    JsonValue parse() {
        JsonValue v = value();
        skip();
        if (pos != s.size()) fail("trailing characters");
        return v;
    }

private:
    const std::string& s;
    size_t pos = 0;

    [[noreturn]] void fail(const std::string& what) {
        throw std::runtime_error("JSON: " + what + " at offset " + std::to_string(pos));
    }

    void skip() {
        while (pos < s.size() && (s[pos] == ' ' || s[pos] == '\n' || s[pos] == '\r' || s[pos] == '\t')) pos++;
    }

    bool literal(const char* word) {
        size_t n = std::char_traits<char>::length(word);
        if (s.compare(pos, n, word) == 0) {
            pos += n;
            return true;
        }
        return false;
    }

    std::string string_body() {
        std::string out;
        pos++;
        while (pos < s.size() && s[pos] != '"') {
            char c = s[pos++];
            if (c == '\\') {
                if (pos >= s.size()) fail("bad escape");
                char e = s[pos++];
                switch (e) {
                    case 'n': out += '\n'; break;
                    case 't': out += '\t'; break;
                    case 'r': out += '\r'; break;
                    case 'b': out += '\b'; break;
                    case 'f': out += '\f'; break;
                    case 'u': {
                        if (pos + 4 > s.size()) fail("bad unicode escape");
                        unsigned code = std::strtoul(s.substr(pos, 4).c_str(), nullptr, 16);
                        pos += 4;
                        out += code < 128 ? (char)code : '?';
                        break;
                    }
                    default: out += e;
                }
            } else {
                out += c;
            }
        }
        if (pos >= s.size()) fail("unterminated string");
        pos++;
        return out;
    }

    JsonValue value() {
        skip();
        if (pos >= s.size()) fail("unexpected end");
        JsonValue v;
        char c = s[pos];
        if (c == '{') {
            v.kind = JsonValue::OBJECT;
            pos++;
            skip();
            if (s[pos] == '}') { pos++; return v; }
            for (;;) {
                skip();
                if (s[pos] != '"') fail("expected a key");
                std::string key = string_body();
                skip();
                if (s[pos] != ':') fail("expected ':'");
                pos++;
                v.members[key] = value();
                skip();
                if (s[pos] == ',') { pos++; continue; }
                if (s[pos] == '}') { pos++; break; }
                fail("expected ',' or '}'");
            }
        } else if (c == '[') {
            v.kind = JsonValue::ARRAY;
            pos++;
            skip();
            if (s[pos] == ']') { pos++; return v; }
            for (;;) {
                v.items.push_back(value());
                skip();
                if (s[pos] == ',') { pos++; continue; }
                if (s[pos] == ']') { pos++; break; }
                fail("expected ',' or ']'");
            }
        } else if (c == '"') {
            v.kind = JsonValue::STRING;
            v.text = string_body();
        } else if (literal("true")) {
            v.kind = JsonValue::BOOL;
            v.boolean = true;
        } else if (literal("false")) {
            v.kind = JsonValue::BOOL;
        } else if (literal("null")) {
            v.kind = JsonValue::NUL;
        } else {
            const char* start = s.c_str() + pos;
            char* end = nullptr;
            v.number = std::strtod(start, &end);
            if (end == start) fail("bad value");
            v.kind = JsonValue::NUMBER;
            pos += end - start;
        }
        return v;
    }
};
