// Random testbench for the sender's wait bound (tests/sender_wait/check.sh)
//
// Four gatherer models drive vbe_axis_tx and m_axis_tready is random in
// several biased modes. For every partition we count the beats of the others
// that leave m_axis while it waits, as in the formal harness of the sender.
// We also count the cycles in which a beat could have left m_axis and none
// did.
#include "Vtx.h"
#include "Vtx___024root.h"
#include "verilated.h"
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <cmath>
#include <string>
#include <vector>

// random source
static uint64_t rng_state;
static inline uint64_t next_random() {
  uint64_t z = (rng_state += 0x9e3779b97f4a7c15ULL);
  z = (z ^ (z >> 30)) * 0xbf58476d1ce4e5b9ULL;
  z = (z ^ (z >> 27)) * 0x94d049bb133111ebULL;
  return z ^ (z >> 31);
}
static inline double uniform() { return (next_random() >> 11) * (1.0 / 9007199254740992.0); }
static inline bool chance(double p) { return uniform() < p; }
static inline int pick(int n) { return (int)(next_random() % (uint64_t)n); }
static inline int log_uniform(int low, int high) {
  return (int)std::exp(std::log((double)low) + uniform() * (std::log((double)high) - std::log((double)low)));
}

static int profile_now = 0;

// m_axis_tready patterns
enum { T_BERN, T_STALL, T_HIGH, T_MARKOV, T_PERIODIC, T_FILL, T_COUNT };

struct Ready {
  int mode = T_HIGH;
  double p = 1.0;
  int low_length = 1, high_length = 1, phase = 0, period = 1;
  uint32_t mask = 1;
  bool level = true;
  int left = 0;

  void choose(int profile) {
    static const double bern[] = {0.1, 0.5, 0.9};
    switch (profile) {
      case 1: mode = chance(0.6) ? T_FILL : pick(T_COUNT); break;
      case 2: case 3: case 4: mode = chance(0.8) ? T_BERN : pick(T_COUNT); break;
      case 5: mode = chance(0.5) ? T_HIGH : (chance(0.5) ? T_PERIODIC : T_FILL); break;
      case 6: mode = chance(0.7) ? T_MARKOV : pick(T_COUNT); break;
      case 7: mode = T_HIGH; break;
      case 8: case 9: mode = T_FILL; break;
      case 10: mode = T_PERIODIC; break;
      default: mode = pick(T_COUNT); break;
    }
    p = (profile >= 2 && profile <= 4) ? bern[profile - 2] : (chance(0.6) ? bern[pick(3)] : uniform());
    low_length = log_uniform(1, 3000);
    high_length = log_uniform(1, 3000);
    period = 2 + pick(15);
    mask = (uint32_t)next_random();
    phase = 0;
    level = chance(0.5);
    left = 0;
    if (profile == 10) {
      period = 8;
      left = pick(400);
    }
    if (mode == T_FILL) {
      level = false;
      left = 1030 + pick(600);
    }
  }

  bool next() {
    switch (mode) {
      case T_BERN: return chance(p);
      case T_HIGH: return true;
      case T_PERIODIC:
        if (left > 0) { left--; return false; }
        phase = (phase + 1) % period;
        return (mask >> phase) & 1;
      case T_STALL:
        if (left-- <= 0) { level = !level; left = level ? log_uniform(1, high_length + 1) : log_uniform(1, low_length + 1); }
        return level;
      case T_MARKOV:
        if (left-- <= 0) { level = !level; left = 1 + pick(level ? high_length % 17 + 1 : low_length % 17 + 1); }
        return level;
      case T_FILL:
        if (left-- <= 0) {
          level = !level;
          left = level ? log_uniform(16, 4000) : 1030 + pick(600);
          if (level && profile_now == 8) { mode = T_PERIODIC; period = 2 + pick(15); mask = (uint32_t)next_random(); }
          if (level && profile_now == 9) { mode = T_PERIODIC; period = 4 + pick(13); mask = 3u << pick(period - 1); }
          else if (level && chance(0.3)) { mode = T_BERN; p = 0.1 + 0.8 * uniform(); }
        }
        return level;
    }
    return true;
  }
};

// gatherer load patterns
enum { L_MAX, L_BERN, L_MARKOV, L_PERIODIC, L_OFF, L_COUNT, L_SINGLE };

struct Loads {
  int mode = L_MAX;
  double q = 1.0;
  int period = 8, offset = 0, on = 1, off = 1, left = 0;
  bool level = true;

  int index = 0;

  void choose(int profile) {
    if (profile == 10) {
      // partition 3 gets one word while partition 2 writes every eighth cycle
      const int kinds[4] = {L_MAX, chance(0.5) ? L_OFF : (chance(0.5) ? L_MAX : L_PERIODIC), L_PERIODIC, L_SINGLE};
      mode = kinds[index];
      period = 8;
      offset = mode == L_SINGLE ? 200 + pick(2000) : pick(8);
      return;
    }
    if (profile == 9) {
      // partitions 0 and 3 backlogged, one word for partition 1 after the fill phase
      mode = (index == 0 || index == 3) ? L_MAX : (index == 1 ? L_SINGLE : L_OFF);
      offset = 1100 + pick(1000);
      return;
    }
    if (profile == 8) {
      // backlogged, silent or a single word near the end of the fill phase
      const int kind = pick(4);
      mode = kind < 2 ? L_MAX : (kind == 2 ? L_OFF : L_SINGLE);
      offset = 900 + pick(800);
      return;
    }
    if (profile == 1 || profile == 5 || profile == 7) mode = chance(0.6) ? L_MAX : (chance(0.5) ? L_PERIODIC : pick(L_COUNT));
    else mode = chance(0.1) ? L_OFF : pick(L_COUNT - 1);
    q = uniform();
    static const int periods[] = {8, 8, 8, 9, 10, 11, 12, 16};
    period = periods[pick(8)];
    offset = pick(period);
    on = log_uniform(8, 2000);
    off = log_uniform(1, 3000);
    level = chance(0.5);
    left = 0;
  }

  bool next(uint64_t cycle) {
    switch (mode) {
      case L_MAX: return true;
      case L_SINGLE: return cycle >= (uint64_t)offset && cycle < (uint64_t)offset + 8;
      case L_BERN: return chance(q);
      case L_PERIODIC: return ((cycle + offset) % period) == 0;
      case L_MARKOV:
        if (left-- <= 0) { level = !level; left = log_uniform(1, (level ? on : off) + 1); }
        return level;
    }
    return false;
  }
};

// trace of the recent cycles
struct Step {
  uint64_t cycle;
  uint8_t ready, request, grant, not_empty, fill[4], read_dest, valid, dest, last_dest, others[4];
};

static const int RING = 1 << 14;
static inline uint8_t sat(int value) { return value > 255 ? 255 : (uint8_t)value; }

int main(int argc, char** argv) {
  uint64_t seed = argc > 1 ? strtoull(argv[1], 0, 0) : 1;
  uint64_t cycles = argc > 2 ? strtoull(argv[2], 0, 0) : 1000000;
  int profile = argc > 3 ? atoi(argv[3]) : 0;
  const char* trace_name = argc > 4 ? argv[4] : nullptr;
  const bool trace_first = argc > 5 && !strcmp(argv[5], "first");
  rng_state = seed * 0x2545f4914f6cdd1dULL + 17;
  profile_now = profile;

  VerilatedContext context;
  Vtx top(&context);
  auto* root = top.rootp;

  // gatherer state
  bool hold[4] = {};
  int since[4] = {8, 8, 8, 8};
  uint8_t write_ptr[4] = {};
  int held[4] = {};
  int others[4] = {};
  bool first[4] = {true, true, true, true};
  uint64_t window_start[4] = {};
  int worst_gap[4] = {}, worst_first[4] = {};
  int worst = -1;
  uint64_t beats = 0;
  uint64_t slots = 0, lost = 0;
  uint8_t ready_history = 0, readable_history = 0;
  int order[8], order_head = 0, order_tail = 0;

  Ready ready;
  Loads loads[4];
  ready.choose(profile);
  for (int p = 0; p < 4; p++) { loads[p].index = p; loads[p].choose(profile); }
  int segment = log_uniform(8, 5000);

  std::vector<Step> ring(RING);
  std::string worst_trace;

  // reset
  top.scan_en = 0;
  top.rst_n = 0;
  top.m_axis_tready = 0;
  top.write_request = 0;
  top.write_ptr = 0;
  for (int i = 0; i < 4; i++) {
    top.clk = 0; top.eval();
    top.clk = 1; top.eval();
  }
  top.clk = 0; top.eval();
  top.rst_n = 1;

  auto dump = [&](int p, uint64_t cycle, bool tready, bool open) {

          worst = others[p];
          char line[256];
          worst_trace.clear();
          snprintf(line, sizeof line, "partition %d waits %d beats of others, window from cycle %llu (%s) to %llu\n",
                   p, others[p], (unsigned long long)window_start[p], first[p] ? "queue empty before" : "own beat left",
                   (unsigned long long)cycle);
          worst_trace += line;
          worst_trace += "cycle    tready wreq grant qne fill(p0..p3)    read valid dest last others\n";
          uint64_t from = window_start[p] > 4 ? window_start[p] - 4 : 0;
          if (cycle - from >= (uint64_t)(open ? 96 : RING)) from = cycle - (open ? 96 : RING) + 1;
          std::string previous;
          int repeats = 0;
          for (uint64_t c = from; c < cycle; c++) {
            const Step& s = ring[c % RING];
            char body[200];
            snprintf(body, sizeof body, "%d      %x    %x     %x   %3d %3d %3d %3d  %s    %d     %s    %d    %d %d %d %d",
                     s.ready, s.request, s.grant, s.not_empty, s.fill[0], s.fill[1], s.fill[2], s.fill[3],
                     s.read_dest < 4 ? std::to_string(s.read_dest).c_str() : "-", s.valid,
                     s.valid ? std::to_string(s.dest).c_str() : "-", s.last_dest,
                     s.others[0], s.others[1], s.others[2], s.others[3]);
            if (previous == body && c + 1 < cycle) { repeats++; continue; }
            if (repeats) { snprintf(line, sizeof line, "  ... same for %d more cycles\n", repeats); worst_trace += line; repeats = 0; }
            snprintf(line, sizeof line, "%-8llu %s\n", (unsigned long long)c, body);
            worst_trace += line;
            previous = body;
          }
          snprintf(line, sizeof line, open ? "%-8llu end of run, partition %d still waiting\n" : "%-8llu tready=%d, beat of partition %d leaves\n", (unsigned long long)cycle, open ? p : (int)tready, p);
          worst_trace += line;
          };

  for (uint64_t cycle = 0; cycle < cycles; cycle++) {
    if (profile < 8 && --segment <= 0) {
      segment = log_uniform(8, 5000);
      if (ready.mode != T_FILL || chance(0.3)) ready.choose(profile);
      if (chance(0.5)) for (auto& l : loads) l.choose(profile);
    }

    // inputs before the edge
    const uint32_t read_ptr_before = top.read_ptr;
    uint8_t request = 0;
    uint32_t packed = 0;
    for (int p = 0; p < 4; p++) {
      uint8_t fill = (uint8_t)(write_ptr[p] - (uint8_t)(read_ptr_before >> (8 * p)));
      if (fill > 128) { fprintf(stderr, "fill %d above 128\n", fill); return 2; }
      if (hold[p] && !(fill & 0x80)) request |= 1 << p;
      packed |= (uint32_t)write_ptr[p] << (8 * p);
    }
    const bool tready = ready.next();
    top.write_request = request;
    top.write_ptr = packed;
    top.m_axis_tready = tready;
    top.clk = 0;
    top.eval();

    const uint8_t grant = top.write_grant;
    const uint8_t not_empty = top.queue_not_empty;
    const bool fire = top.m_axis_tvalid && tready;
    const int dest = top.m_axis_tdest;
    const uint8_t last_dest = root->vbe_axis_tx__DOT__last_dest;

    // wait counts
    for (int p = 0; p < 4; p++) {
      const bool waiting = ((not_empty >> p) & 1) || held[p] > 0;
      if (fire && dest == p) {
        if (others[p] > worst_gap[p]) worst_gap[p] = others[p];
        if (first[p] && others[p] > worst_first[p]) worst_first[p] = others[p];
        if (trace_name && others[p] > worst && (first[p] || !trace_first)) dump(p, cycle, tready, false);
        others[p] = 0;
        first[p] = false;
        window_start[p] = cycle;
      } else if (!waiting) {
        others[p] = 0;
        first[p] = true;
        window_start[p] = cycle + 1;
      } else if (fire) {
        others[p]++;
      }
    }
    beats += fire;

    // A beat read in one cycle leaves m_axis three cycles later at the
    // earliest. A slot is a cycle with m_axis_tready high since then and, in
    // the cycle of the read, a complete beat in a queue whose memory no
    // gather write held.
    bool readable = false;
    for (int p = 0; p < 4; p++)
      if (((not_empty >> p) & 1) && !((request >> (p & 2)) & 3)) readable = true;
    ready_history = (uint8_t)((ready_history << 1) | tready);
    readable_history = (uint8_t)((readable_history << 1) | readable);
    if ((ready_history & 0xf) == 0xf && (readable_history & 0x8)) {
      slots++;
      lost += !fire;
    }

    // gatherers
    uint8_t fills[4];
    for (int p = 0; p < 4; p++) {
      fills[p] = (uint8_t)(write_ptr[p] - (uint8_t)(read_ptr_before >> (8 * p)));
      const bool load = loads[p].next(cycle) && !hold[p] && since[p] >= 8;
      if (load) hold[p] = true;
      else if ((grant >> p) & 1) hold[p] = false;
      if ((grant >> p) & 1) write_ptr[p]++;
      since[p] = load ? 1 : (since[p] < 8 ? since[p] + 1 : 8);
    }

    // edge
    top.clk = 1;
    top.eval();

    const uint32_t read_ptr_after = top.read_ptr;
    int read_dest = 4, reads = 0;
    for (int p = 0; p < 4; p++) {
      const int read = ((read_ptr_after >> (8 * p)) & 0xff) != ((read_ptr_before >> (8 * p)) & 0xff);
      if (read) { read_dest = p; reads++; }
      held[p] += read - (fire && dest == p);
      if (held[p] < 0 || held[p] > 4) { fprintf(stderr, "held %d for partition %d\n", held[p], p); return 2; }
    }
    if (fire) {
      if (order_head == order_tail || order[order_head % 8] != dest) { fprintf(stderr, "beat order broken at cycle %llu\n", (unsigned long long)cycle); return 2; }
      order_head++;
    }
    if (reads) order[order_tail++ % 8] = read_dest;
    if (reads > 1 || held[0] + held[1] + held[2] + held[3] > 4) { fprintf(stderr, "pipeline check failed\n"); return 2; }

    Step& s = ring[cycle % RING];
    s = Step{cycle, (uint8_t)tready, request, grant, not_empty, {fills[0], fills[1], fills[2], fills[3]},
             (uint8_t)read_dest, (uint8_t)top.m_axis_tvalid, (uint8_t)dest, last_dest,
             {sat(others[0]), sat(others[1]), sat(others[2]), sat(others[3])}};
  }

  // windows still open at the end count too
  for (int p = 0; p < 4; p++) {
    if (others[p] > worst_gap[p]) worst_gap[p] = others[p];
    if (first[p] && others[p] > worst_first[p]) worst_first[p] = others[p];
    if (trace_name && others[p] > worst && (first[p] || !trace_first)) dump(p, cycles, false, true);
  }
  printf("seed %llu profile %d cycles %llu beats %llu gap %d %d %d %d first %d %d %d %d slots %llu lost %llu\n",
         (unsigned long long)seed, profile, (unsigned long long)cycles, (unsigned long long)beats,
         worst_gap[0], worst_gap[1], worst_gap[2], worst_gap[3],
         worst_first[0], worst_first[1], worst_first[2], worst_first[3],
         (unsigned long long)slots, (unsigned long long)lost);
  if (trace_name && worst >= 0) {
    FILE* file = fopen(trace_name, "w");
    fputs(worst_trace.c_str(), file);
    fclose(file);
  }
  return 0;
}
