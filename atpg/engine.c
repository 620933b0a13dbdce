/* Three-valued, 64-bit parallel simulation of the scan test model: fault-free evaluation,
 * pattern-parallel single-fault propagation and fault-parallel sequential shift. A value is a pair
 * of words: bit i of 'one' set means 1 in slot i, of 'zero' means 0, neither means unknown. */

#include <pthread.h>
#include <stdint.h>
#include <stdlib.h>
#include <string.h>

typedef uint64_t word;

enum { OP_COPY, OP_NOT, OP_AND, OP_OR, OP_XOR, OP_ZERO, OP_ONE };
enum { SOURCE_PI, SOURCE_STATE, SOURCE_UNKNOWN, SOURCE_ONE, GATE };

#define MAX_REGISTERS 64

/* the model, set once */
static int node_count;
static const int32_t *kind;
static const int32_t *program_start, *program_length;
static const int32_t *operations; /* four integers an operation */
static const int32_t *fanin_start, *fanin_count, *fanin;
static const int32_t *fanout_start, *fanout_count, *fanout;
static const int32_t *level, *order;
static int level_count;

void model_set(int count, const int32_t *kinds, const int32_t *starts, const int32_t *lengths,
               const int32_t *ops, const int32_t *in_start, const int32_t *in_count, const int32_t *in,
               const int32_t *out_start, const int32_t *out_count, const int32_t *out,
               const int32_t *levels, const int32_t *ordered, int levels_used)
{
    node_count = count;
    kind = kinds;
    program_start = starts;
    program_length = lengths;
    operations = ops;
    fanin_start = in_start;
    fanin_count = in_count;
    fanin = in;
    fanout_start = out_start;
    fanout_count = out_count;
    fanout = out;
    level = levels;
    order = ordered;
    level_count = levels_used;
}

/* one gate from its input values */
static void evaluate(int node, const word *in_one, const word *in_zero, word *out_one, word *out_zero)
{
    word one[MAX_REGISTERS], zero[MAX_REGISTERS];
    int inputs = fanin_count[node];
    const int32_t *op = operations + 4 * program_start[node];
    int target = 0;
    for (int i = 0; i < inputs; i++) {
        one[i] = in_one[i];
        zero[i] = in_zero[i];
    }
    for (int k = 0; k < program_length[node]; k++, op += 4) {
        int a = op[2], b = op[3];
        target = op[1];
        switch (op[0]) {
        case OP_COPY: one[target] = one[a]; zero[target] = zero[a]; break;
        case OP_NOT: one[target] = zero[a]; zero[target] = one[a]; break;
        case OP_AND: one[target] = one[a] & one[b]; zero[target] = zero[a] | zero[b]; break;
        case OP_OR: one[target] = one[a] | one[b]; zero[target] = zero[a] & zero[b]; break;
        case OP_XOR:
            one[target] = (one[a] & zero[b]) | (zero[a] & one[b]);
            zero[target] = (one[a] & one[b]) | (zero[a] & zero[b]);
            break;
        case OP_ZERO: one[target] = 0; zero[target] = ~(word)0; break;
        case OP_ONE: one[target] = ~(word)0; zero[target] = 0; break;
        }
    }
    *out_one = one[target];
    *out_zero = zero[target];
}

/* Fault-free values of every node; sources are set by the caller in one/zero. A gate's bits in
 * unknown (one word a node, or NULL) are left unknown whatever its inputs. */
void simulate_good(word *one, word *zero, const word *unknown)
{
    word in_one[MAX_REGISTERS], in_zero[MAX_REGISTERS];
    for (int k = 0; k < node_count; k++) {
        int node = order[k];
        if (kind[node] == SOURCE_ONE) {
            one[node] = ~(word)0;
            zero[node] = 0;
        }
        if (kind[node] != GATE)
            continue;
        const int32_t *source = fanin + fanin_start[node];
        for (int i = 0; i < fanin_count[node]; i++) {
            in_one[i] = one[source[i]];
            in_zero[i] = zero[source[i]];
        }
        evaluate(node, in_one, in_zero, one + node, zero + node);
        if (unknown) {
            one[node] &= ~unknown[node];
            zero[node] &= ~unknown[node];
        }
    }
}

/* Single faults, each propagated through its fanout over 64 patterns at once.
 * A fault has sites: (node, input or -1 for the output, stuck value). For each fault the result is
 * the detecting pattern mask and, for the first detecting pattern, the observation point with the
 * smallest rank. */
typedef struct {
    const word *good_one, *good_zero;
    const int32_t *site_start, *site_count, *site_node, *site_pin, *site_value;
    const int32_t *observed; /* rank of the node as an observation point, or -1 */
    word compare;            /* patterns in this word that count */
    word compare_late;       /* the same for observation points of rank split and above */
    int split;
    int any_change;          /* count an unknown against a known value too */
    int first, last;
    word *detected;
    int32_t *point;
} propagation;

static void *propagate_range(void *argument)
{
    propagation *job = argument;
    word *f_one = malloc(sizeof(word) * node_count);
    word *f_zero = malloc(sizeof(word) * node_count);
    int32_t *stamp = calloc(node_count, sizeof(int32_t));
    int32_t *pinned = calloc(node_count, sizeof(int32_t));
    int32_t *queued = calloc(node_count, sizeof(int32_t));
    int32_t **bucket = malloc(sizeof(int32_t *) * (level_count + 1));
    int32_t *bucket_size = calloc(level_count + 1, sizeof(int32_t));
    int32_t *bucket_room = calloc(level_count + 1, sizeof(int32_t));
    int32_t *touched = malloc(sizeof(int32_t) * node_count);
    for (int l = 0; l <= level_count; l++) {
        bucket_room[l] = 64;
        bucket[l] = malloc(sizeof(int32_t) * 64);
    }
    word in_one[MAX_REGISTERS], in_zero[MAX_REGISTERS];
    const word *g1 = job->good_one, *g0 = job->good_zero;

    for (int f = job->first; f < job->last; f++) {
        int token = f + 1;
        int touched_count = 0;
        int low = level_count + 1, high = -1;
        job->detected[f] = 0;
        job->point[f] = -1;
#define SCHEDULE(target)                                                                      \
    do {                                                                                      \
        int t_ = (target);                                                                    \
        if (queued[t_] != token) {                                                            \
            int l_ = level[t_];                                                               \
            queued[t_] = token;                                                               \
            if (bucket_size[l_] == bucket_room[l_]) {                                         \
                bucket_room[l_] *= 2;                                                         \
                bucket[l_] = realloc(bucket[l_], sizeof(int32_t) * bucket_room[l_]);          \
            }                                                                                 \
            bucket[l_][bucket_size[l_]++] = t_;                                               \
            if (l_ < low) low = l_;                                                           \
            if (l_ > high) high = l_;                                                         \
        }                                                                                     \
    } while (0)

        int start = job->site_start[f], count = job->site_count[f];
        for (int s = start; s < start + count; s++) {
            int node = job->site_node[s];
            if (job->site_pin[s] < 0) {
                f_one[node] = job->site_value[s] ? ~(word)0 : 0;
                f_zero[node] = job->site_value[s] ? 0 : ~(word)0;
                if (stamp[node] != token)
                    touched[touched_count++] = node;
                stamp[node] = token;
                pinned[node] = -token; /* output held */
                const int32_t *next = fanout + fanout_start[node];
                for (int i = 0; i < fanout_count[node]; i++)
                    SCHEDULE(next[i]);
            } else {
                if (pinned[node] != -token)
                    pinned[node] = token; /* an input is held */
                SCHEDULE(node);
            }
        }
        for (int l = low; l <= high && l <= level_count; l++) {
            for (int b = 0; b < bucket_size[l]; b++) {
                int node = bucket[l][b];
                if (pinned[node] == -token || kind[node] != GATE)
                    continue;
                const int32_t *source = fanin + fanin_start[node];
                for (int i = 0; i < fanin_count[node]; i++) {
                    int s = source[i];
                    in_one[i] = stamp[s] == token ? f_one[s] : g1[s];
                    in_zero[i] = stamp[s] == token ? f_zero[s] : g0[s];
                }
                if (pinned[node] == token)
                    for (int s = start; s < start + count; s++)
                        if (job->site_node[s] == node && job->site_pin[s] >= 0) {
                            in_one[job->site_pin[s]] = job->site_value[s] ? ~(word)0 : 0;
                            in_zero[job->site_pin[s]] = job->site_value[s] ? 0 : ~(word)0;
                        }
                word o1, o0;
                evaluate(node, in_one, in_zero, &o1, &o0);
                if (o1 == g1[node] && o0 == g0[node]) {
                    if (stamp[node] == token) {
                        /* back to the fault-free value */
                        f_one[node] = o1;
                        f_zero[node] = o0;
                    }
                    continue;
                }
                f_one[node] = o1;
                f_zero[node] = o0;
                if (stamp[node] != token)
                    touched[touched_count++] = node;
                stamp[node] = token;
                const int32_t *next = fanout + fanout_start[node];
                for (int i = 0; i < fanout_count[node]; i++)
                    SCHEDULE(next[i]);
            }
            bucket_size[l] = 0;
        }
        for (int l = 0; l <= level_count; l++)
            bucket_size[l] = 0;

        word any = 0;
        for (int t = 0; t < touched_count; t++) {
            int node = touched[t];
            if (job->observed[node] < 0)
                continue;
            word seen = job->any_change ? ((g1[node] ^ f_one[node]) | (g0[node] ^ f_zero[node]))
                                        : ((g1[node] & f_zero[node]) | (g0[node] & f_one[node]));
            any |= seen & (job->observed[node] >= job->split ? job->compare_late : job->compare);
        }
        if (any) {
            word first = any & (~any + 1);
            int best = -1;
            for (int t = 0; t < touched_count; t++) {
                int node = touched[t];
                int rank = job->observed[node];
                if (rank < 0)
                    continue;
                word seen = job->any_change ? ((g1[node] ^ f_one[node]) | (g0[node] ^ f_zero[node]))
                                            : ((g1[node] & f_zero[node]) | (g0[node] & f_one[node]));
                seen &= rank >= job->split ? job->compare_late : job->compare;
                if ((seen & first) && (best < 0 || rank < best))
                    best = rank;
            }
            job->detected[f] = any;
            job->point[f] = best;
        }
#undef SCHEDULE
    }
    for (int l = 0; l <= level_count; l++)
        free(bucket[l]);
    free(bucket);
    free(bucket_size);
    free(bucket_room);
    free(f_one);
    free(f_zero);
    free(stamp);
    free(pinned);
    free(queued);
    free(touched);
    return NULL;
}

void propagate_faults(const word *good_one, const word *good_zero, int faults, const int32_t *site_start,
                      const int32_t *site_count, const int32_t *site_node, const int32_t *site_pin,
                      const int32_t *site_value, const int32_t *observed, word compare, word compare_late,
                      int split, int any_change, int threads, word *detected, int32_t *point)
{
    if (threads < 1)
        threads = 1;
    pthread_t *workers = malloc(sizeof(pthread_t) * threads);
    propagation *jobs = malloc(sizeof(propagation) * threads);
    for (int t = 0; t < threads; t++) {
        propagation *job = jobs + t;
        job->good_one = good_one;
        job->good_zero = good_zero;
        job->site_start = site_start;
        job->site_count = site_count;
        job->site_node = site_node;
        job->site_pin = site_pin;
        job->site_value = site_value;
        job->observed = observed;
        job->compare = compare;
        job->compare_late = compare_late;
        job->split = split;
        job->any_change = any_change;
        job->first = (int)((long)faults * t / threads);
        job->last = (int)((long)faults * (t + 1) / threads);
        job->detected = detected;
        job->point = point;
        pthread_create(workers + t, NULL, propagate_range, job);
    }
    for (int t = 0; t < threads; t++)
        pthread_join(workers[t], NULL);
    free(workers);
    free(jobs);
}

/* Sequential shift of up to 64 faulty machines at once, one fault a bit. Each cycle sets the
 * inputs of that cycle, evaluates every node, strobes the observed outputs against the fault-free
 * strobes and takes the next states. */
typedef struct {
    int cycles, inputs, states, strobes;
    const int32_t *input_node;   /* per input */
    const word *input_one, *input_zero; /* cycles x inputs, broadcast words */
    const int32_t *state_node, *next_node; /* per state */
    const word *start_one, *start_zero;  /* per state */
    const int32_t *strobe_node;  /* per strobe point */
    int evaluated;               /* nodes evaluated each cycle, in level order */
    const int32_t *evaluate_order;
    int latch_cycle;             /* the cycle of the first shift edge, or -1 */
    int latches;
    const int32_t *latch_node;   /* per latch */
    const int8_t *latch_level;   /* faults x latches: 0, 1, 2 unknown, 3 as evaluated */
    const word *expect_one, *expect_zero; /* cycles x strobes, fault-free */
    const int32_t *site_start, *site_count, *site_node, *site_pin, *site_value;
    int first_group, last_group, faults;
    int32_t *cycle_seen, *strobe_seen;
} sequence;

static void *shift_groups(void *argument)
{
    sequence *job = argument;
    word *one = malloc(sizeof(word) * node_count);
    word *zero = malloc(sizeof(word) * node_count);
    word *state_one = malloc(sizeof(word) * job->states);
    word *state_zero = malloc(sizeof(word) * job->states);
    /* injections of the group by node */
    int32_t *inject_start = malloc(sizeof(int32_t) * node_count);
    int32_t *inject_count = calloc(node_count, sizeof(int32_t));
    /* the latches' levels at the first shift edge, a mask of each kind a latch */
    int32_t *latch_of = malloc(sizeof(int32_t) * node_count);
    word *latch_one = malloc(sizeof(word) * (job->latches + 1));
    word *latch_zero = malloc(sizeof(word) * (job->latches + 1));
    word *latch_kept = malloc(sizeof(word) * (job->latches + 1));
    word in_one[MAX_REGISTERS], in_zero[MAX_REGISTERS];
    for (int k = 0; k < node_count; k++)
        latch_of[k] = -1;
    for (int l = 0; l < job->latches; l++)
        latch_of[job->latch_node[l]] = l;

    for (int group = job->first_group; group < job->last_group; group++) {
        int f0 = group * 64;
        int f1 = f0 + 64 < job->faults ? f0 + 64 : job->faults;
        int total = 0;
        for (int f = f0; f < f1; f++)
            total += job->site_count[f];
        int32_t *inject_node = malloc(sizeof(int32_t) * (total + 1));
        int32_t *inject_pin = malloc(sizeof(int32_t) * (total + 1));
        word *inject_mask = malloc(sizeof(word) * (total + 1));
        int32_t *inject_value = malloc(sizeof(int32_t) * (total + 1));
        int n = 0;
        for (int f = f0; f < f1; f++)
            for (int s = job->site_start[f]; s < job->site_start[f] + job->site_count[f]; s++) {
                inject_node[n] = job->site_node[s];
                inject_pin[n] = job->site_pin[s];
                inject_mask[n] = (word)1 << (f - f0);
                inject_value[n] = job->site_value[s];
                n++;
            }
        /* sort the injections by node (insertion sort; groups are small) */
        for (int i = 1; i < n; i++) {
            int32_t a = inject_node[i], b = inject_pin[i], d = inject_value[i];
            word c = inject_mask[i];
            int j = i - 1;
            while (j >= 0 && inject_node[j] > a) {
                inject_node[j + 1] = inject_node[j];
                inject_pin[j + 1] = inject_pin[j];
                inject_mask[j + 1] = inject_mask[j];
                inject_value[j + 1] = inject_value[j];
                j--;
            }
            inject_node[j + 1] = a;
            inject_pin[j + 1] = b;
            inject_mask[j + 1] = c;
            inject_value[j + 1] = d;
        }
        for (int i = 0; i < n; i++) {
            if (i == 0 || inject_node[i] != inject_node[i - 1])
                inject_start[inject_node[i]] = i;
            inject_count[inject_node[i]]++;
        }
        for (int l = 0; l < job->latches; l++) {
            latch_one[l] = latch_zero[l] = latch_kept[l] = 0;
            for (int f = f0; f < f1; f++) {
                int level = job->latch_level[(long)f * job->latches + l];
                word m = (word)1 << (f - f0);
                if (level == 1)
                    latch_one[l] |= m;
                else if (level == 0)
                    latch_zero[l] |= m;
                else if (level == 3)
                    latch_kept[l] |= m;
            }
        }
        word live = (f1 - f0 == 64) ? ~(word)0 : (((word)1 << (f1 - f0)) - 1);
        word pending = live;
        for (int f = f0; f < f1; f++) {
            job->cycle_seen[f] = -1;
            job->strobe_seen[f] = -1;
        }
        for (int s = 0; s < job->states; s++) {
            state_one[s] = job->start_one[s];
            state_zero[s] = job->start_zero[s];
        }
        for (int cycle = 0; cycle < job->cycles && pending; cycle++) {
            for (int i = 0; i < job->inputs; i++) {
                one[job->input_node[i]] = job->input_one[(long)cycle * job->inputs + i];
                zero[job->input_node[i]] = job->input_zero[(long)cycle * job->inputs + i];
            }
            for (int s = 0; s < job->states; s++) {
                one[job->state_node[s]] = state_one[s];
                zero[job->state_node[s]] = state_zero[s];
            }
            for (int k = 0; k < job->evaluated; k++) {
                int node = job->evaluate_order[k];
                int kd = kind[node];
                if (kd == SOURCE_ONE) {
                    one[node] = ~(word)0;
                    zero[node] = 0;
                } else if (kd == SOURCE_UNKNOWN) {
                    one[node] = 0;
                    zero[node] = 0;
                } else if (kd == GATE) {
                    const int32_t *source = fanin + fanin_start[node];
                    for (int i = 0; i < fanin_count[node]; i++) {
                        in_one[i] = one[source[i]];
                        in_zero[i] = zero[source[i]];
                    }
                    for (int q = 0; q < inject_count[node]; q++) {
                        int i = inject_start[node] + q;
                        int pin = inject_pin[i];
                        if (pin < 0)
                            continue;
                        word m = inject_mask[i];
                        in_one[pin] = (in_one[pin] & ~m) | (inject_value[i] ? m : 0);
                        in_zero[pin] = (in_zero[pin] & ~m) | (inject_value[i] ? 0 : m);
                    }
                    evaluate(node, in_one, in_zero, one + node, zero + node);
                    int l = latch_of[node];
                    if (cycle == job->latch_cycle && l >= 0) {
                        one[node] = (one[node] & latch_kept[l]) | latch_one[l];
                        zero[node] = (zero[node] & latch_kept[l]) | latch_zero[l];
                    }
                }
                for (int q = 0; q < inject_count[node]; q++) {
                    int i = inject_start[node] + q;
                    if (inject_pin[i] >= 0)
                        continue;
                    word m = inject_mask[i];
                    one[node] = (one[node] & ~m) | (inject_value[i] ? m : 0);
                    zero[node] = (zero[node] & ~m) | (inject_value[i] ? 0 : m);
                }
            }
            /* the strobes of this cycle show the outputs before its edges */
            for (int p = 0; p < job->strobes; p++) {
                int node = job->strobe_node[p];
                word e1 = job->expect_one[(long)cycle * job->strobes + p];
                word e0 = job->expect_zero[(long)cycle * job->strobes + p];
                word differ = ((e1 & zero[node]) | (e0 & one[node])) & pending;
                for (int b = 0; differ; b++, differ >>= 1)
                    if (differ & 1) {
                        job->cycle_seen[f0 + b] = cycle;
                        job->strobe_seen[f0 + b] = p;
                        pending &= ~((word)1 << b);
                    }
            }
            for (int s = 0; s < job->states; s++) {
                state_one[s] = one[job->next_node[s]];
                state_zero[s] = zero[job->next_node[s]];
            }
        }
        for (int i = 0; i < n; i++)
            inject_count[inject_node[i]] = 0;
        free(inject_node);
        free(inject_pin);
        free(inject_mask);
        free(inject_value);
    }
    free(one);
    free(zero);
    free(state_one);
    free(state_zero);
    free(inject_start);
    free(inject_count);
    free(latch_of);
    free(latch_one);
    free(latch_zero);
    free(latch_kept);
    return NULL;
}

/* Only a known level opposite to the fault-free one counts: an unknown strobe may match. */
void shift_faults(int cycles, int inputs, const int32_t *input_node, const word *input_one,
                  const word *input_zero, int states, const int32_t *state_node, const int32_t *next_node,
                  const word *start_one, const word *start_zero, int strobes, const int32_t *strobe_node,
                  const word *expect_one, const word *expect_zero, int faults, const int32_t *site_start,
                  const int32_t *site_count, const int32_t *site_node, const int32_t *site_pin,
                  const int32_t *site_value, int threads, int evaluated, const int32_t *evaluate_order,
                  int latch_cycle, int latches, const int32_t *latch_node, const int8_t *latch_level,
                  int32_t *cycle_seen, int32_t *strobe_seen)
{
    int groups = (faults + 63) / 64;
    if (threads < 1)
        threads = 1;
    pthread_t *workers = malloc(sizeof(pthread_t) * threads);
    sequence *jobs = malloc(sizeof(sequence) * threads);
    for (int t = 0; t < threads; t++) {
        sequence *job = jobs + t;
        job->cycles = cycles;
        job->inputs = inputs;
        job->states = states;
        job->strobes = strobes;
        job->input_node = input_node;
        job->input_one = input_one;
        job->input_zero = input_zero;
        job->state_node = state_node;
        job->next_node = next_node;
        job->start_one = start_one;
        job->start_zero = start_zero;
        job->strobe_node = strobe_node;
        job->evaluated = evaluated;
        job->evaluate_order = evaluate_order;
        job->latch_cycle = latch_cycle;
        job->latches = latches;
        job->latch_node = latch_node;
        job->latch_level = latch_level;
        job->expect_one = expect_one;
        job->expect_zero = expect_zero;
        job->site_start = site_start;
        job->site_count = site_count;
        job->site_node = site_node;
        job->site_pin = site_pin;
        job->site_value = site_value;
        job->faults = faults;
        job->first_group = (int)((long)groups * t / threads);
        job->last_group = (int)((long)groups * (t + 1) / threads);
        job->cycle_seen = cycle_seen;
        job->strobe_seen = strobe_seen;
        pthread_create(workers + t, NULL, shift_groups, job);
    }
    for (int t = 0; t < threads; t++)
        pthread_join(workers[t], NULL);
    free(workers);
    free(jobs);
}
