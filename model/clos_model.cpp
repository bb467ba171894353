#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <deque>
#include <fstream>
#include <random>
#include <sstream>
#include <string>
#include <vector>

namespace {

constexpr int TILES = 8;
constexpr int PORTS = 4;
constexpr int CLUSTERS = TILES * PORTS;
constexpr int EGRESS_DEPTH = 6;

int first_at_or_after(unsigned mask, int start, int width)
{
    for (int step = 0; step < width; ++step) {
        int index = (start + step) % width;
        if (mask >> index & 1)
            return index;
    }
    return -1;
}

int popcount(unsigned mask)
{
    return __builtin_popcount(mask);
}

struct Config {
    int queue_depth = 4;
    std::string pattern = "uniform";
    long cycles = 100000;
    long warmup = 2000;
    uint64_t seed = 1;
    double rate = 1.0;
    int hot_slice = 0;
    bool plain_round_robin = false;
    bool early_second = false;
    std::string conflict = "drop-new";
    std::vector<int> map = std::vector<int>(CLUSTERS, -1);
    bool verbose = false;
    std::string trace;
    std::string command;
};

struct Flit {
    long id = -1;
    int slice = 0;
    long born = 0;
    int route = 0;
    int source = 0;
    long sequence = 0;
    int egress() const { return slice / PORTS; }
    int port() const { return slice % PORTS; }
};

enum class Outcome { none, win, collision, credit, reserved };

// how a try reached its middle switch
enum Route { preferred_route, other_route, pinned_route, routes };
const char* const route_names[routes] = {"preferred", "other", "pinned"};

// egress link arbiter of a middle switch
struct LinkArbiter {
    int pointer = 0;
    unsigned lost = 0;
    bool reserved = false;
    bool plain = false;

    int step(unsigned requests, bool credit, Outcome outcome[TILES])
    {
        for (int k = 0; k < TILES; ++k)
            outcome[k] = Outcome::none;
        if (plain)
            return step_plain(requests, credit, outcome);

        int chosen = -1;
        if (!(reserved && !(requests >> pointer & 1)))
            chosen = first_at_or_after(requests, pointer, TILES);
        int winner = chosen >= 0 && credit ? chosen : -1;

        Outcome other = Outcome::collision;
        if (winner < 0)
            other = chosen >= 0 || !credit ? Outcome::credit : Outcome::reserved;
        unsigned losers = requests;
        if (chosen >= 0)
            losers &= ~(1u << chosen);
        for (int k = 0; k < TILES; ++k)
            if (losers >> k & 1)
                outcome[k] = other;

        if (chosen >= 0 && winner < 0) {
            outcome[chosen] = Outcome::credit;
            pointer = chosen;
            reserved = true;
        }

        bool turn_kept = winner >= 0 && winner != pointer && (lost >> pointer & 1);
        lost |= losers;
        if (winner >= 0) {
            outcome[winner] = Outcome::win;
            lost &= ~(1u << winner);
            if (!turn_kept) {
                int next = first_at_or_after(lost, (winner + 1) % TILES, TILES);
                pointer = next >= 0 ? next : (winner + 1) % TILES;
                reserved = false;
            }
        }
        return winner;
    }

    // pointer past the winner, for comparison only
    int step_plain(unsigned requests, bool credit, Outcome outcome[TILES])
    {
        int chosen = first_at_or_after(requests, pointer, TILES);
        int winner = chosen >= 0 && credit ? chosen : -1;
        for (int k = 0; k < TILES; ++k)
            if (requests >> k & 1)
                outcome[k] = winner >= 0 ? Outcome::collision : Outcome::credit;
        if (winner >= 0) {
            outcome[winner] = Outcome::win;
            pointer = (winner + 1) % TILES;
        }
        return winner;
    }
};

enum class State { free, waiting, sent };

struct Entry {
    State state = State::free;
    Flit flit;
    bool pinned = false;
    int pin = 0;
    bool holder = false;
    unsigned request1 = 0;
    unsigned request2 = 0;
    long waiting_since = 0;
    int losses = 0;
};

struct Match {
    bool valid = false;
    int port = 0;
    int entry = 0;
};

struct Ingress {
    std::vector<std::vector<Entry>> queue;
    int grant_pointer[TILES] = {};
    int accept_pointer[PORTS] = {};
    int first_uplink[PORTS];
    int first_entry[PORTS];
    Match match[TILES];
    Match flight[TILES];
};

struct MiddleLink {
    LinkArbiter arbiter;
    int credit = EGRESS_DEPTH;
    bool avail = true;
    bool out_valid = false;
    Flit out;
    bool next_valid = false;
    Flit next_out;
};

struct EgressSwitch {
    std::deque<Flit> fifo[TILES];
    int slice_pointer[PORTS] = {};
    bool credit[TILES] = {};
    bool out_valid[PORTS] = {};
    Flit out[PORTS];
};

struct LinkStage {
    bool valid = false;
    Flit flit;
};

struct Delivery {
    long edge;
    int slice;
    Flit flit;
};

struct Stats {
    long accepted = 0;
    long delivered = 0;
    long tries = 0;
    long route_tries[routes] = {};
    long route_losses[routes] = {};
    long collisions = 0;
    long credit_losses = 0;
    long reserved_losses = 0;
    long meetings = 0;
    long drops = 0;
    long idle_ports = 0;
    long allocations = 0;
    long hold_cycles = 0;
    long freed = 0;
    long latency_sum = 0;
    long latency_min = 1L << 40;
    long latency_max = 0;
    int most_losses = 0;
    long handshakes[CLUSTERS] = {};
    long worst_wait[CLUSTERS] = {};
};

class Network {
public:
    Network(const Config& config)
        : config(config), random(config.seed)
    {
        for (auto& ingress : ingresses) {
            ingress.queue.assign(PORTS, std::vector<Entry>(config.queue_depth));
            for (int port = 0; port < PORTS; ++port) {
                ingress.first_uplink[port] = -1;
                ingress.first_entry[port] = -1;
            }
        }
        for (auto& middle : middles)
            for (auto& link : middle)
                link.arbiter.plain = config.plain_round_robin;
        for (int cluster = 0; cluster < CLUSTERS; ++cluster)
            pending_valid[cluster] = false;
    }

    void run(long cycles, bool inject);
    long in_flight() const { return next_id - delivered_total; }
    bool check_scoreboard(std::string& message) const;

    Stats stats;
    long edge = 0;
    long errors = 0;
    bool measuring = false;
    bool draining = false;
    bool injecting = true;
    long virus_index[CLUSTERS] = {};
    bool tracing = false;
    std::vector<Delivery> deliveries;
    long losses_total = 0;

private:
    void step();
    void step_egress();
    void step_middle();
    void step_ingress(int index);
    void allocate(int index);
    bool eligible(const Entry& entry, int iteration) const;
    void iterate(Ingress& ingress, int iteration, const bool port_busy[PORTS],
                const bool uplink_busy[TILES], const unsigned excluded[PORTS],
                int uplink_of[PORTS], int entry_of[PORTS]);
    int oldest_entry(const Ingress& ingress, int port, int iteration, int uplink, unsigned excluded) const;
    void compute_requests(int index);
    void present_flits();
    int next_slice(int cluster);
    void deliver(const Flit& flit, int slice);
    void error(const char* what);

    Config config;
    std::mt19937_64 random;
    Ingress ingresses[TILES];
    MiddleLink middles[TILES][TILES];
    EgressSwitch egresses[TILES];
    LinkStage stages[TILES][TILES];
    bool avail_before[TILES][TILES];
    Outcome outcomes[TILES][TILES];

    bool pending_valid[CLUSTERS];
    Flit pending[CLUSTERS];
    long next_id = 0;
    long delivered_total = 0;
    long next_sequence[CLUSTERS] = {};
    std::vector<int8_t> destination;
    std::vector<int8_t> delivered_count;
    long idle_next = 0;
    int idle_cluster = 0;
};

void Network::error(const char* what)
{
    if (errors < 10)
        std::fprintf(stderr, "ERROR edge %ld: %s\n", edge, what);
    ++errors;
}

int Network::next_slice(int cluster)
{
    const std::string& pattern = config.pattern;
    if (pattern == "hotspot")
        return config.hot_slice;
    if (pattern == "fixed")
        return config.map[cluster];
    if (pattern == "virus") {
        int i = cluster / PORTS;
        int p = cluster % PORTS;
        long n = virus_index[cluster]++;
        return PORTS * static_cast<int>((i + p + n) % TILES) + p;
    }
    return static_cast<int>(random() % CLUSTERS);
}

void Network::present_flits()
{
    for (int cluster = 0; cluster < CLUSTERS; ++cluster) {
        if (pending_valid[cluster] || !injecting)
            continue;
        if (config.pattern == "fixed" && config.map[cluster] < 0)
            continue;
        if (config.pattern == "idle") {
            if (edge < idle_next || cluster != idle_cluster)
                continue;
            idle_next = edge + 16;
            idle_cluster = (idle_cluster + 1) % CLUSTERS;
        } else if (config.rate < 1.0) {
            if (std::uniform_real_distribution<double>(0.0, 1.0)(random) >= config.rate)
                continue;
        }
        Flit& flit = pending[cluster];
        flit.id = next_id++;
        flit.slice = next_slice(cluster);
        flit.source = cluster;
        flit.sequence = next_sequence[cluster]++;
        destination.push_back(static_cast<int8_t>(flit.slice));
        delivered_count.push_back(0);
        pending_valid[cluster] = true;
    }
}

void Network::deliver(const Flit& flit, int slice)
{
    if (flit.id < 0 || flit.id >= next_id) {
        error("unknown flit delivered");
        return;
    }
    if (destination[flit.id] != slice)
        error("flit delivered at the wrong slice");
    if (++delivered_count[flit.id] != 1)
        error("flit delivered twice");
    ++delivered_total;
    if (tracing)
        deliveries.push_back(Delivery{edge, slice, flit});
    if (measuring || draining) {
        long& worst = stats.worst_wait[flit.source];
        worst = std::max(worst, edge - flit.born);
    }
    if (!measuring)
        return;
    long latency = edge - flit.born;
    ++stats.delivered;
    stats.latency_sum += latency;
    stats.latency_min = std::min(stats.latency_min, latency);
    stats.latency_max = std::max(stats.latency_max, latency);
}

bool Network::check_scoreboard(std::string& message) const
{
    long missing = 0;
    for (long id = 0; id < next_id; ++id)
        if (delivered_count[id] != 1)
            ++missing;
    if (missing)
        message = std::to_string(missing) + " flits not delivered exactly once";
    return missing == 0;
}

void Network::run(long cycles, bool inject)
{
    injecting = inject;
    for (long cycle = 0; cycle < cycles; ++cycle)
        step();
}

void Network::step()
{
    ++edge;
    present_flits();
    for (int m = 0; m < TILES; ++m)
        for (int e = 0; e < TILES; ++e)
            avail_before[m][e] = middles[m][e].avail;

    step_middle();
    step_egress();
    for (int m = 0; m < TILES; ++m)
        for (int e = 0; e < TILES; ++e) {
            middles[m][e].out_valid = middles[m][e].next_valid;
            middles[m][e].out = middles[m][e].next_out;
        }
    for (int i = 0; i < TILES; ++i)
        step_ingress(i);
}

void Network::step_middle()
{
    for (int k = 0; k < TILES; ++k)
        for (int m = 0; m < TILES; ++m)
            outcomes[k][m] = Outcome::none;

    for (int m = 0; m < TILES; ++m) {
        for (int e = 0; e < TILES; ++e) {
            MiddleLink& link = middles[m][e];
            unsigned requests = 0;
            for (int k = 0; k < TILES; ++k)
                if (stages[k][m].valid && stages[k][m].flit.egress() == e)
                    requests |= 1u << k;
            if (measuring && popcount(requests) > 1)
                ++stats.meetings;

            Outcome outcome[TILES];
            int winner = link.arbiter.step(requests, link.credit > 0, outcome);
            for (int k = 0; k < TILES; ++k) {
                if (!(requests >> k & 1))
                    continue;
                outcomes[k][m] = outcome[k];
                losses_total += outcome[k] != Outcome::win;
                if (!measuring)
                    continue;
                ++stats.tries;
                int route = stages[k][m].flit.route;
                ++stats.route_tries[route];
                stats.route_losses[route] += outcome[k] != Outcome::win;
                if (outcome[k] == Outcome::collision)
                    ++stats.collisions;
                else if (outcome[k] == Outcome::credit)
                    ++stats.credit_losses;
                else if (outcome[k] == Outcome::reserved)
                    ++stats.reserved_losses;
            }

            link.next_valid = winner >= 0;
            if (winner >= 0)
                link.next_out = stages[winner][m].flit;

            // the credit register of the egress switch is counted at this edge
            link.credit += egresses[e].credit[m] - (winner >= 0 ? 1 : 0);
            if (link.credit < 0 || link.credit > EGRESS_DEPTH)
                error("credit counter out of range");
            link.avail = link.credit != 0 && !link.arbiter.reserved;
        }
    }
}

void Network::step_egress()
{
    for (int e = 0; e < TILES; ++e) {
        EgressSwitch& egress = egresses[e];
        bool credit_next[TILES] = {};

        // slice port arbitration
        unsigned heads[PORTS] = {};
        for (int m = 0; m < TILES; ++m)
            if (!egress.fifo[m].empty())
                heads[egress.fifo[m].front().port()] |= 1u << m;
        for (int q = 0; q < PORTS; ++q) {
            int winner = first_at_or_after(heads[q], egress.slice_pointer[q], TILES);
            egress.out_valid[q] = winner >= 0;
            if (winner < 0)
                continue;
            egress.out[q] = egress.fifo[winner].front();
            egress.fifo[winner].pop_front();
            egress.slice_pointer[q] = (winner + 1) % TILES;
            credit_next[winner] = true;
            deliver(egress.out[q], PORTS * e + q);
        }

        // link FIFO writes from the mo registers
        for (int m = 0; m < TILES; ++m) {
            const MiddleLink& link = middles[m][e];
            if (link.out_valid) {
                egress.fifo[m].push_back(link.out);
                if (static_cast<int>(egress.fifo[m].size()) > EGRESS_DEPTH)
                    error("egress FIFO overflow");
            }
            egress.credit[m] = credit_next[m];
        }
    }
}

void Network::step_ingress(int index)
{
    Ingress& ingress = ingresses[index];

    // ready ports and their lowest free entries before the edge
    int free_entry[PORTS];
    for (int port = 0; port < PORTS; ++port) {
        free_entry[port] = -1;
        for (int x = config.queue_depth - 1; x >= 0; --x)
            if (ingress.queue[port][x].state == State::free)
                free_entry[port] = x;
    }

    Match old_match[TILES];
    Match old_flight[TILES];
    std::copy(ingress.match, ingress.match + TILES, old_match);
    std::copy(ingress.flight, ingress.flight + TILES, old_flight);

    allocate(index);

    // link stages and flight registers
    for (int m = 0; m < TILES; ++m) {
        ingress.flight[m] = old_match[m];
        stages[index][m].valid = old_match[m].valid;
        if (!old_match[m].valid)
            continue;
        const Entry& entry = ingress.queue[old_match[m].port][old_match[m].entry];
        stages[index][m].flit = entry.flit;
        int e = entry.flit.egress();
        if (entry.pinned)
            stages[index][m].flit.route = pinned_route;
        else if (m == (index + e) % TILES)
            stages[index][m].flit.route = preferred_route;
        else
            stages[index][m].flit.route = other_route;
    }

    // win or loss at the middle switch
    for (int m = 0; m < TILES; ++m) {
        if (!old_flight[m].valid)
            continue;
        Entry& entry = ingress.queue[old_flight[m].port][old_flight[m].entry];
        Outcome outcome = outcomes[index][m];
        if (entry.state != State::sent || outcome == Outcome::none) {
            error("flight register does not match a sent entry");
            continue;
        }
        if (outcome == Outcome::win) {
            if (measuring) {
                stats.hold_cycles += edge - entry.flit.born + 1;
                ++stats.freed;
                stats.most_losses = std::max(stats.most_losses, entry.losses);
            }
            entry = Entry();
            continue;
        }
        int e = entry.flit.egress();
        bool holder_exists = false;
        for (const auto& port : ingress.queue)
            for (const Entry& other : port)
                if (other.state != State::free && other.holder && other.pin == m
                    && other.flit.egress() == e)
                    holder_exists = true;
        ++entry.losses;
        entry.state = State::waiting;
        entry.waiting_since = edge;
        entry.pinned = true;
        entry.pin = m;
        if (!holder_exists)
            entry.holder = true;
    }

    // handshakes
    for (int port = 0; port < PORTS; ++port) {
        int cluster = PORTS * index + port;
        if (!pending_valid[cluster] || free_entry[port] < 0)
            continue;
        Entry& entry = ingress.queue[port][free_entry[port]];
        entry = Entry();
        entry.state = State::waiting;
        entry.flit = pending[cluster];
        entry.flit.born = edge;
        entry.waiting_since = edge;
        pending_valid[cluster] = false;
        if (measuring) {
            ++stats.accepted;
            ++stats.handshakes[cluster];
        }
    }

    compute_requests(index);
}

void Network::compute_requests(int index)
{
    Ingress& ingress = ingresses[index];

    unsigned holders[TILES] = {};
    for (const auto& port : ingress.queue)
        for (const Entry& entry : port) {
            if (entry.state == State::free || !entry.holder)
                continue;
            unsigned bit = 1u << entry.pin;
            if (!entry.pinned || (holders[entry.flit.egress()] & bit))
                error("second holder for one middle switch and egress switch");
            holders[entry.flit.egress()] |= bit;
        }

    for (auto& port : ingress.queue) {
        for (Entry& entry : port) {
            if (entry.state != State::waiting)
                continue;
            int e = entry.flit.egress();
            unsigned avail = 0;
            for (int m = 0; m < TILES; ++m)
                if (avail_before[m][e])
                    avail |= 1u << m;
            unsigned preferred = 1u << ((index + e) % TILES);

            if (entry.pinned) {
                entry.request1 = entry.request2 = 1u << entry.pin;
            } else if (avail & preferred) {
                entry.request1 = preferred;
                entry.request2 = avail;
            } else if (avail) {
                entry.request1 = entry.request2 = avail;
            } else {
                entry.request1 = entry.request2 = preferred;
            }

            unsigned blocked = holders[e];
            if (entry.holder)
                blocked &= ~(1u << entry.pin);
            entry.request1 &= ~blocked;
            entry.request2 &= ~blocked;
        }
    }
}

bool Network::eligible(const Entry& entry, int iteration) const
{
    if (entry.state != State::waiting)
        return false;
    return iteration == 1 || config.early_second || entry.waiting_since < edge - 1;
}

int Network::oldest_entry(const Ingress& ingress, int port, int iteration, int uplink,
                          unsigned excluded) const
{
    int oldest = -1;
    for (int x = 0; x < config.queue_depth; ++x) {
        const Entry& entry = ingress.queue[port][x];
        unsigned request = iteration == 1 ? entry.request1 : entry.request2;
        if (!eligible(entry, iteration) || !(request >> uplink & 1) || (excluded >> x & 1))
            continue;
        if (oldest < 0 || entry.flit.born < ingress.queue[port][oldest].flit.born)
            oldest = x;
    }
    return oldest;
}

void Network::iterate(Ingress& ingress, int iteration, const bool port_busy[PORTS],
                      const bool uplink_busy[TILES], const unsigned excluded[PORTS],
                      int uplink_of[PORTS], int entry_of[PORTS])
{
    unsigned free_uplinks = 0;
    for (int j = 0; j < TILES; ++j)
        if (!uplink_busy[j])
            free_uplinks |= 1u << j;

    // request
    unsigned requests[PORTS] = {};
    for (int port = 0; port < PORTS; ++port) {
        uplink_of[port] = -1;
        entry_of[port] = -1;
        if (port_busy[port])
            continue;
        for (int x = 0; x < config.queue_depth; ++x) {
            const Entry& entry = ingress.queue[port][x];
            if (eligible(entry, iteration) && !(excluded[port] >> x & 1))
                requests[port] |= iteration == 1 ? entry.request1 : entry.request2;
        }
        requests[port] &= free_uplinks;
    }

    // grant
    unsigned grants[PORTS] = {};
    for (int j = 0; j < TILES; ++j) {
        unsigned requesters = 0;
        for (int port = 0; port < PORTS; ++port)
            if (requests[port] >> j & 1)
                requesters |= 1u << port;
        int granted = first_at_or_after(requesters, ingress.grant_pointer[j], PORTS);
        if (granted >= 0)
            grants[granted] |= 1u << j;
    }

    // accept and entry
    for (int port = 0; port < PORTS; ++port) {
        int j = first_at_or_after(grants[port], ingress.accept_pointer[port], TILES);
        if (j < 0)
            continue;
        uplink_of[port] = j;
        entry_of[port] = oldest_entry(ingress, port, iteration, j, excluded[port]);
    }
}

void Network::allocate(int index)
{
    Ingress& ingress = ingresses[index];

    // iteration 2 of the allocation in flight
    bool port_busy[PORTS] = {};
    bool uplink_busy[TILES] = {};
    for (int port = 0; port < PORTS; ++port)
        if (ingress.first_uplink[port] >= 0) {
            port_busy[port] = true;
            uplink_busy[ingress.first_uplink[port]] = true;
        }
    unsigned none_excluded[PORTS] = {};
    int second_uplink[PORTS];
    int second_entry[PORTS];
    iterate(ingress, 2, port_busy, uplink_busy, none_excluded, second_uplink, second_entry);

    // iteration 1 of the next allocation, in the same cycle
    unsigned excluded[PORTS] = {};
    if (config.conflict == "partition")
        for (int port = 0; port < PORTS; ++port)
            for (int x = 0; x < config.queue_depth && !port_busy[port]; ++x)
                if (eligible(ingress.queue[port][x], 2))
                    excluded[port] |= 1u << x;
    bool none_port[PORTS] = {};
    bool none_uplink[TILES] = {};
    int new_uplink[PORTS];
    int new_entry[PORTS];
    iterate(ingress, 1, none_port, none_uplink, excluded, new_uplink, new_entry);

    // pointers move past every accepted iteration 1 match, dropped or not. A drop that
    // recurs in every cycle would otherwise hold the grant order still and starve a port.
    for (int port = 0; port < PORTS; ++port) {
        int j = new_uplink[port];
        if (j < 0)
            continue;
        ingress.grant_pointer[j] = (port + 1) % PORTS;
        ingress.accept_pointer[port] = (j + 1) % TILES;
    }

    // same entry chosen twice: the newer allocation gives way
    for (int port = 0; port < PORTS; ++port) {
        if (new_uplink[port] < 0 || second_uplink[port] < 0 || new_entry[port] != second_entry[port])
            continue;
        if (measuring)
            ++stats.drops;
        if (config.conflict == "drop-second") {
            second_uplink[port] = -1;
            continue;
        }
        if (config.conflict == "substitute")
            new_entry[port] = oldest_entry(ingress, port, 1, new_uplink[port], 1u << second_entry[port]);
        if (config.conflict != "substitute" || new_entry[port] < 0)
            new_uplink[port] = -1;
    }

    // match register
    for (int j = 0; j < TILES; ++j)
        ingress.match[j] = Match();
    for (int port = 0; port < PORTS; ++port) {
        int j = ingress.first_uplink[port];
        if (j >= 0)
            ingress.match[j] = Match{true, port, ingress.first_entry[port]};
        j = second_uplink[port];
        if (j >= 0) {
            ingress.match[j] = Match{true, port, second_entry[port]};
            ingress.queue[port][second_entry[port]].state = State::sent;
        }
    }

    if (measuring) {
        ++stats.allocations;
        for (int port = 0; port < PORTS; ++port) {
            if (ingress.first_uplink[port] >= 0 || second_uplink[port] >= 0)
                continue;
            for (const Entry& entry : ingress.queue[port])
                if (eligible(entry, 2)) {
                    ++stats.idle_ports;
                    break;
                }
        }
    }

    // iteration 1 register
    for (int port = 0; port < PORTS; ++port) {
        int j = new_uplink[port];
        ingress.first_uplink[port] = j;
        ingress.first_entry[port] = new_entry[port];
        if (j < 0)
            continue;
        ingress.queue[port][new_entry[port]].state = State::sent;
    }
}

// a lost requester against two competitors that always find credit
struct StarveResult {
    long worst_wait = 0;
    long wins = 0;
    bool starved = false;
};

StarveResult starve_case(bool plain, int phase_zero, int phase_seven, int pointer, long cycles)
{
    LinkArbiter arbiter;
    arbiter.plain = plain;
    arbiter.pointer = pointer;
    StarveResult result;
    long arrived = 0;
    for (long t = 0; t < cycles; ++t) {
        unsigned requests = 0;
        if (t % 4 == 0)
            requests |= 1u << 2;
        if (t % 4 == phase_zero)
            requests |= 1u << 0;
        if (t % 4 == phase_seven)
            requests |= 1u << 7;
        Outcome outcome[TILES];
        arbiter.step(requests, true, outcome);
        if (outcome[2] == Outcome::win) {
            result.worst_wait = std::max(result.worst_wait, t - arrived);
            ++result.wins;
            arrived = t + 4;
        }
    }
    if (cycles - arrived > 1000) {
        result.starved = true;
        result.worst_wait = std::max(result.worst_wait, cycles - arrived);
    }
    return result;
}

int run_starve(const Config& config)
{
    long cycles = std::max(4000L, std::min(config.cycles, 100000L));
    long worst[2] = {};
    int starved[2] = {};
    int cases = 0;
    for (int plain = 0; plain < 2; ++plain)
        for (int phase_zero = 0; phase_zero < 4; ++phase_zero)
            for (int phase_seven = 0; phase_seven < 4; ++phase_seven)
                for (int pointer = 0; pointer < TILES; ++pointer) {
                    StarveResult result = starve_case(plain, phase_zero, phase_seven, pointer, cycles);
                    worst[plain] = std::max(worst[plain], result.worst_wait);
                    starved[plain] += result.starved;
                    cases += !plain;
                    if (config.verbose && result.starved)
                        std::printf("starved plain=%d phase_zero=%d phase_seven=%d pointer=%d\n",
                                    plain, phase_zero, phase_seven, pointer);
                }

    // a lost requester waits for at most one win of each of the two competitors
    const long bound = 4 * 3;
    std::printf("pattern starve\n");
    std::printf("cases %d\n", cases);
    std::printf("starve_worst_wait %ld\n", worst[0]);
    std::printf("starve_bound %ld\n", bound);
    std::printf("plain_round_robin_worst_wait %ld\n", worst[1]);
    std::printf("plain_round_robin_starved_cases %d\n", starved[1]);
    bool pass = starved[0] == 0 && worst[0] <= bound;
    std::printf("check starve_bounded %s\n", pass ? "pass" : "fail");
    return pass ? 0 : 1;
}

// every flit of the run with its handshake and delivery edge, for the testbench
bool write_trace(const Config& config, const Network& network)
{
    std::vector<Delivery> rows = network.deliveries;
    std::sort(rows.begin(), rows.end(), [](const Delivery& a, const Delivery& b) {
        return a.edge != b.edge ? a.edge < b.edge : a.slice < b.slice;
    });
    std::ofstream out(config.trace);
    out << "# generated by make -C model trace, which runs clos_model" << config.command << "\n";
    out << "# edge 1 is the first edge at which the clusters present flits, from reset\n";
    out << "# a flit is: delivery edge, slice, cluster, sequence number in its cluster, handshake edge\n";
    out << "cycles " << config.cycles << "\n";
    out << "flits " << rows.size() << "\n";
    out << "losses " << network.losses_total << "\n";
    for (const Delivery& row : rows)
        out << row.edge << ' ' << row.slice << ' ' << row.flit.source << ' ' << row.flit.sequence << ' '
            << row.flit.born << '\n';
    out.close();
    return !out.fail();
}

// cluster:slice pairs, each cluster at most once
bool parse_map(const std::string& text, std::vector<int>& map)
{
    std::stringstream pairs(text);
    std::string pair;
    while (std::getline(pairs, pair, ',')) {
        size_t colon = pair.find(':');
        if (colon == std::string::npos)
            return false;
        int cluster = std::stoi(pair.substr(0, colon));
        int slice = std::stoi(pair.substr(colon + 1));
        if (cluster < 0 || cluster >= CLUSTERS || slice < 0 || slice >= CLUSTERS || map[cluster] >= 0)
            return false;
        map[cluster] = slice;
    }
    return true;
}

bool parse(int argc, char** argv, Config& config)
{
    for (int index = 1; index < argc; ++index) {
        std::string option = argv[index];
        if (option == "--plain-round-robin" || option == "--early-second" || option == "--verbose")
            config.command += " " + option;
        if (option == "--plain-round-robin") {
            config.plain_round_robin = true;
            continue;
        }
        if (option == "--early-second") {
            config.early_second = true;
            continue;
        }
        if (option == "--verbose") {
            config.verbose = true;
            continue;
        }
        if (index + 1 >= argc)
            return false;
        std::string value = argv[++index];
        config.command += " " + option + " " + value;
        if (option == "--queue-depth")
            config.queue_depth = std::stoi(value);
        else if (option == "--pattern")
            config.pattern = value;
        else if (option == "--cycles")
            config.cycles = std::stol(value);
        else if (option == "--warmup")
            config.warmup = std::stol(value);
        else if (option == "--seed")
            config.seed = std::stoull(value);
        else if (option == "--rate")
            config.rate = std::stod(value);
        else if (option == "--slice")
            config.hot_slice = std::stoi(value);
        else if (option == "--conflict")
            config.conflict = value;
        else if (option == "--trace")
            config.trace = value;
        else if (option == "--map") {
            if (!parse_map(value, config.map))
                return false;
        } else
            return false;
    }
    const std::string patterns[] = {"uniform", "virus", "hotspot", "fixed", "starve", "idle"};
    if (std::find(std::begin(patterns), std::end(patterns), config.pattern) == std::end(patterns))
        return false;
    bool mapped = std::any_of(config.map.begin(), config.map.end(), [](int slice) { return slice >= 0; });
    if (mapped != (config.pattern == "fixed"))
        return false;
    const std::string conflicts[] = {"drop-new", "drop-second", "partition", "substitute"};
    if (std::find(std::begin(conflicts), std::end(conflicts), config.conflict) == std::end(conflicts))
        return false;
    // the testbench replays a trace with every cluster saturated
    if (!config.trace.empty() && (config.rate < 1.0 || config.pattern == "idle" || config.pattern == "starve"
                                  || config.pattern == "fixed"))
        return false;
    return config.queue_depth >= 1 && config.queue_depth <= 16 && config.cycles > 0
        && config.hot_slice >= 0 && config.hot_slice < CLUSTERS;
}

}

int main(int argc, char** argv)
{
    Config config;
    if (!parse(argc, argv, config)) {
        std::fprintf(stderr,
                     "usage: clos_model [--queue-depth N] [--pattern uniform|virus|hotspot|fixed|starve|idle]\n"
                     "                  [--cycles N] [--warmup N] [--seed N] [--rate F] [--slice S]\n"
                     "                  [--map CLUSTER:SLICE,...]\n"
                     "                  [--conflict drop-new|drop-second|partition|substitute]\n"
                     "                  [--plain-round-robin] [--early-second] [--verbose] [--trace FILE]\n");
        return 2;
    }
    if (config.pattern == "starve")
        return run_starve(config);

    // a trace starts from reset, so the testbench can present the same flits
    if (!config.trace.empty())
        config.warmup = 0;

    Network network(config);
    network.tracing = !config.trace.empty();
    network.run(config.warmup, true);
    network.measuring = true;
    network.run(config.cycles, true);
    network.measuring = false;

    long drain = 0;
    const long drain_limit = 100000;
    network.injecting = false;
    network.draining = true;
    while (network.in_flight() > 0 && drain < drain_limit) {
        network.run(1, false);
        ++drain;
    }

    const Stats& stats = network.stats;
    double port_cycles = static_cast<double>(config.cycles) * CLUSTERS;
    double flits = std::max(1L, stats.freed);
    double accepted = stats.accepted / port_cycles;
    double mean_latency = stats.delivered ? double(stats.latency_sum) / stats.delivered : 0.0;
    long bound = 600L * config.queue_depth;

    std::printf("pattern %s\n", config.pattern.c_str());
    std::printf("queue_depth %d\n", config.queue_depth);
    std::printf("cycles %ld\n", config.cycles);
    std::printf("seed %llu\n", static_cast<unsigned long long>(config.seed));
    std::printf("accepted_per_port %.4f\n", accepted);
    std::printf("delivered_per_port %.4f\n", stats.delivered / port_cycles);
    std::printf("collisions_per_flit %.4f\n", stats.collisions / flits);
    std::printf("credit_losses_per_flit %.4f\n", stats.credit_losses / flits);
    std::printf("reserved_losses_per_flit %.4f\n", stats.reserved_losses / flits);
    long losses = stats.collisions + stats.credit_losses + stats.reserved_losses;
    std::printf("losses_per_try %.4f\n", stats.tries ? double(losses) / stats.tries : 0.0);
    std::printf("meetings %ld\n", stats.meetings);
    for (int route = 0; route < routes; ++route) {
        long tries = stats.route_tries[route];
        std::printf("%s_tries_per_flit %.4f losses_per_try %.4f\n", route_names[route], tries / flits,
                    tries ? double(stats.route_losses[route]) / tries : 0.0);
    }
    std::printf("mean_entry_hold %.3f\n", stats.hold_cycles / flits);
    std::printf("same_entry_drops_per_allocation %.4f\n",
                stats.allocations ? double(stats.drops) / stats.allocations : 0.0);
    std::printf("unmatched_waiting_ports_per_allocation %.4f\n",
                stats.allocations ? double(stats.idle_ports) / stats.allocations : 0.0);
    std::printf("latency_min %ld\n", stats.delivered ? stats.latency_min : 0);
    std::printf("latency_mean %.2f\n", mean_latency);
    std::printf("latency_max %ld\n", stats.latency_max);
    std::printf("most_losses %d\n", stats.most_losses);
    std::printf("drain_cycles %ld\n", drain);

    bool pass = true;
    auto check = [&pass](const char* name, bool ok) {
        std::printf("check %s %s\n", name, ok ? "pass" : "fail");
        pass = pass && ok;
    };
    std::string message;
    bool complete = network.check_scoreboard(message);
    if (!complete)
        std::fprintf(stderr, "ERROR %s\n", message.c_str());
    if (network.tracing) {
        std::printf("losses %ld\n", network.losses_total);
        check("trace_written", write_trace(config, network));
    }
    check("no_protocol_error", network.errors == 0);
    check("delivered_exactly_once", complete && network.in_flight() == 0);
    if (config.pattern == "uniform" && config.rate >= 1.0 && config.queue_depth >= 4)
        check("uniform_throughput", accepted >= 0.70);
    if (config.pattern == "idle")
        check("idle_latency", stats.latency_min == 6 && stats.latency_max == 6);
    if (config.pattern == "virus")
        check("virus_no_meeting", stats.meetings == 0);
    if (config.pattern == "hotspot") {
        std::printf("wait_bound %ld\n", bound);
        check("hotspot_wait", stats.latency_max <= bound);
    }

    // waits from the handshake, drain included, so a flit held back to the end still counts
    if (config.pattern == "fixed") {
        long worst = 0;
        for (int cluster = 0; cluster < CLUSTERS; ++cluster) {
            if (config.map[cluster] < 0)
                continue;
            std::printf("cluster %d slice %d handshakes %ld worst_wait %ld\n", cluster, config.map[cluster],
                        stats.handshakes[cluster], stats.worst_wait[cluster]);
            worst = std::max(worst, stats.worst_wait[cluster]);
        }
        std::printf("worst_wait %ld\n", worst);
        std::printf("wait_bound %ld\n", bound);
        check("fixed_wait", worst <= bound && network.in_flight() == 0);
    }
    return pass ? 0 : 1;
}
