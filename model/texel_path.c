/* ===========================================================================
 * texel_path.c : cycle model of the job texel path
 * ===========================================================================
 *
 * Input file: int32 texels, texels per span (4 face, 1 ring), frame_w,
 * frame_h; int16 ix0, iy0, ix1, iy1 per texel in job order; uint8 skip0,
 * skip1 per span.
 */

#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <unistd.h>

/* integration assumptions and queue sizes */
#ifndef READ_LATENCY
#define READ_LATENCY      64
#endif
#define MAX_OUTSTANDING   16
#define BURST_BEATS       16
#ifndef SPAN_QUEUE
#define SPAN_QUEUE        16
#endif
#define POINT_CREDITS     24
#define MAP_LATENCY       64
#define MAP_FOLD          1

/* pt_valid to the buffer's head register, and pop to a usable credit */
#ifndef POINT_BUFFER
#define POINT_BUFFER      2
#endif
#ifndef CREDIT_RETURN
#define CREDIT_RETURN     2
#endif
#ifndef LOAD_TO_READ
#define LOAD_TO_READ      3
#endif
#define FILTER_LATENCY    3
#define JOIN_DEPTH        8
#define READ_AHEAD        16
#define HISTORY           4
#define TAIL_CYCLES       24
#define SLOTS             32
#define MAX_W             16
#define MAX_BOX           16
#define RING              64
#define REQUEST_RING      512
#define REQUEST_FIFO      4

typedef struct {
    int tx, ty, slot;
} request_t;

typedef struct {
    int lens, slot, beat;
    long accept;
} burst_t;

typedef struct {
    const int16_t *ix, *iy;
    const uint8_t *skip;

    /* tile tags */
    int tag_tx[SLOTS], tag_ty[SLOTS], valid[SLOTS], use[SLOTS];
    int fills_pending[SLOTS];

    /* tag stage */
    long points_popped, points_credited, last_pop, span_pop;
    long pop_time[RING];
    int have_span, lookup_index, box_count;
    int box_slot[MAX_BOX], box_tx[MAX_BOX], box_ty[MAX_BOX];
    long spans_pushed;
    long push_time[RING];
    int span_box_count[RING], span_box_slot[RING][MAX_BOX];

    /* fetch requests */
    request_t requests[REQUEST_RING];
    long request_head, request_tail;

    /* window */
    int slot_col[MAX_W], slot_base[MAX_W];
    long slot_ready[MAX_W], slot_last_user[MAX_W];
    int history_col[MAX_W][HISTORY];
    long history_ready[MAX_W][HISTORY];
    long schedule, read;
    int column_index;
    int loaded_this_cycle;

    /* join */
    long join_arrival[JOIN_DEPTH];
    long join_head, join_tail;

    /* counters */
    long loads, fills, allocation_waits, pending_fill_waits, request_waits;
    long wait_span, wait_ahead, wait_user, wait_tile, wait_port;
    long read_wait_schedule, read_wait_ready, read_wait_join;
} lens_t;

static int width_w, frame_w, frame_h, span_texels;
static long texel_count, span_count, point_count;
static long map_latency = MAP_LATENCY;
static int tag_timed;

static int row_base(int iy)
{
    int b = iy - 1;
    if (b < 0)
        b = 0;
    if (b > 8 * frame_h - 4)
        b = 8 * frame_h - 4;
    return b;
}

static int tile_slot(int tx, int ty)
{
    return ((ty & 3) << 3) | (tx & 7);
}

/* Face points are five per block row, and k = 0 only starts the row.  A
 * ring point is a span of its own. */
static int point_opens_row(long point)
{
    return span_texels == 4 && point % 5 == 0;
}

static long span_of_point(long point)
{
    if (span_texels == 1)
        return point;
    return (point / 5) * 4 + (point % 5) - 1;
}

static void span_box(lens_t *lens, long span)
{
    int min_x = 1 << 30, max_x = -1, min_b = 1 << 30, max_b = -1;
    for (int m = 0; m < span_texels; m++) {
        long n = span_texels * span + m;
        int b = row_base(lens->iy[n]);
        if (lens->ix[n] < min_x)
            min_x = lens->ix[n];
        if (lens->ix[n] > max_x)
            max_x = lens->ix[n];
        if (b < min_b)
            min_b = b;
        if (b > max_b)
            max_b = b;
    }
    lens->box_count = 0;
    for (int ty = min_b >> 3; ty <= (max_b + 3) >> 3; ty++) {
        for (int tx = min_x >> 3; tx <= (max_x + 1) >> 3; tx++) {
            if (lens->box_count == MAX_BOX) {
                fprintf(stderr, "span box over %d tiles\n", MAX_BOX);
                exit(2);
            }
            lens->box_tx[lens->box_count] = tx;
            lens->box_ty[lens->box_count] = ty;
            lens->box_slot[lens->box_count] = tile_slot(tx, ty);
            lens->box_count++;
        }
    }
    for (int i = 0; i < lens->box_count; i++) {
        for (int j = 0; j < i; j++) {
            if (lens->box_slot[i] == lens->box_slot[j]) {
                fprintf(stderr, "span %ld box holds two tiles of slot %d\n", span,
                        lens->box_slot[i]);
                exit(3);
            }
        }
    }
}

/* tiles read by a column load at row base b */
static int column_tiles_valid(lens_t *lens, int col, int base)
{
    int tx = col >> 3;
    int ty = base >> 3;
    int slot = tile_slot(tx, ty);
    if (!lens->valid[slot] || lens->tag_tx[slot] != tx || lens->tag_ty[slot] != ty)
        return 0;
    if ((base & 7) >= 5) {
        slot = tile_slot(tx, ty + 1);
        if (!lens->valid[slot] || lens->tag_tx[slot] != tx || lens->tag_ty[slot] != ty + 1)
            return 0;
    }
    return 1;
}

/* Each slot keeps its last loads, so that a column stays readable until the
 * write of the next load into its slot. */
static int column_readable(const lens_t *lens, int col, long t)
{
    int slot = col % width_w;
    long best = -1;
    int best_col = -1;
    for (int h = 0; h < HISTORY; h++) {
        long ready = lens->history_ready[slot][h];
        if (ready <= t && ready > best) {
            best = ready;
            best_col = lens->history_col[slot][h];
        }
    }
    return best_col == col;
}

static int covers(int base, int iy)
{
    return base <= iy && iy + 1 <= base + 3;
}

/* read stage: one texel a cycle, in order */
static void read_stage(lens_t *lens, long t)
{
    long n = lens->read;
    if (n >= texel_count)
        return;
    if (n >= lens->schedule) {
        lens->read_wait_schedule++;
        return;
    }
    if (lens->join_tail - lens->join_head >= JOIN_DEPTH) {
        lens->read_wait_join++;
        return;
    }
    for (int k = 0; k < 2 && !lens->skip[n / span_texels]; k++) {
        if (!column_readable(lens, lens->ix[n] + k, t)) {
            lens->read_wait_ready++;
            return;
        }
    }
    lens->join_arrival[lens->join_tail % JOIN_DEPTH] = t + FILTER_LATENCY;
    lens->join_tail++;
    lens->read++;
}

/* A load issued in cycle t writes the register file at the end of cycle
 * t + 2.  With the write rule the earlier users of the slot only have to be
 * read by then, so the load may go while at most two of them are unread,
 * provided their reads can no longer stall.  The issue rule waits until all
 * of them have been read. */
static int slot_free_in_time(lens_t *lens, int slot, long t)
{
    long last = lens->slot_last_user[slot];
    if (last < lens->read)
        return 1;
#ifdef ISSUE_RULE
    (void)t;
    return 0;
#else
    if (last > lens->read + 1)
        return 0;
    if (JOIN_DEPTH - (lens->join_tail - lens->join_head) < last - lens->read + 1)
        return 0;
    for (long v = lens->read; v <= last; v++) {
        long when = t + 1 + (v - lens->read);
        for (int k = 0; k < 2 && !lens->skip[v / span_texels]; k++) {
            if (!column_readable(lens, lens->ix[v] + k, when))
                return 0;
        }
    }
    return 1;
#endif
}

/* window loads: one texel examined a cycle, at most one load */
static void schedule_stage(lens_t *lens, long t)
{
    long n = lens->schedule;
    lens->loaded_this_cycle = 0;
    if (n >= texel_count)
        return;
    if (n - lens->read >= READ_AHEAD) {
        lens->wait_ahead++;
        return;
    }
    long span = n / span_texels;
    if (span >= lens->spans_pushed || lens->push_time[span % RING] >= t) {
        lens->wait_span++;
        return;
    }

    while (lens->column_index < 2 && !lens->skip[span]) {
        int col = lens->ix[n] + lens->column_index;
        int iy = lens->iy[n];
        int slot = col % width_w;
        if (lens->slot_col[slot] == col && covers(lens->slot_base[slot], iy)) {
            lens->slot_last_user[slot] = n;
            lens->column_index++;
            continue;
        }
        if (lens->loaded_this_cycle) {
            lens->wait_port++;
            return;
        }
        if (!slot_free_in_time(lens, slot, t)) {
            lens->wait_user++;
            return;
        }
        int base = row_base(iy);
        if (!column_tiles_valid(lens, col, base)) {
            lens->wait_tile++;
            return;
        }
        int oldest = 0;
        for (int h = 1; h < HISTORY; h++)
            if (lens->history_ready[slot][h] < lens->history_ready[slot][oldest])
                oldest = h;
        lens->history_col[slot][oldest] = col;
        lens->history_ready[slot][oldest] = t + LOAD_TO_READ;
        lens->slot_col[slot] = col;
        lens->slot_base[slot] = base;
        lens->slot_ready[slot] = t + LOAD_TO_READ;
        lens->slot_last_user[slot] = n;
        lens->loaded_this_cycle = 1;
        lens->loads++;
        lens->column_index++;
    }

    /* last texel of a span releases the span's box */
    if (n % span_texels == span_texels - 1) {
        int entry = span % RING;
        for (int b = 0; b < lens->span_box_count[entry]; b++)
            lens->use[lens->span_box_slot[entry][b]]--;
    }
    lens->column_index = 0;
    lens->schedule++;
}

/* One tile of the span box; returns 0 while the lookup has to wait.  A
 * request limit above zero holds allocation while that many fetch requests
 * wait for the read address channel. */
static int lookup_tile(lens_t *lens, int request_limit)
{
    int i = lens->lookup_index;
    int slot = lens->box_slot[i];
    int tx = lens->box_tx[i], ty = lens->box_ty[i];
    if (lens->tag_tx[slot] == tx && lens->tag_ty[slot] == ty) {
        lens->use[slot]++;
        return 1;
    }
    if (lens->use[slot] != 0) {
        lens->allocation_waits++;
        return 0;
    }
    if (lens->fills_pending[slot] != 0) {
        lens->pending_fill_waits++;
        return 0;
    }
    if (request_limit > 0 && lens->request_tail - lens->request_head >= request_limit) {
        lens->request_waits++;
        return 0;
    }
    lens->tag_tx[slot] = tx;
    lens->tag_ty[slot] = ty;
    lens->valid[slot] = 0;
    lens->use[slot] = 1;
    lens->fills_pending[slot]++;
    if (lens->request_tail - lens->request_head >= REQUEST_RING) {
        fprintf(stderr, "fetch request ring full\n");
        exit(2);
    }
    request_t *r = &lens->requests[lens->request_tail % REQUEST_RING];
    r->tx = tx;
    r->ty = ty;
    r->slot = slot;
    lens->request_tail++;
    return 1;
}

static int push_span(lens_t *lens, long t)
{
    if (lens->spans_pushed - (lens->schedule / span_texels) >= SPAN_QUEUE)
        return 0;
    int entry = lens->spans_pushed % RING;
    lens->push_time[entry] = t;
    lens->span_box_count[entry] = lens->box_count;
    memcpy(lens->span_box_slot[entry], lens->box_slot, sizeof(lens->box_slot));
    lens->spans_pushed++;
    lens->have_span = 0;
    return 1;
}

static void pop_point(lens_t *lens, long p, long t)
{
    lens->pop_time[p % RING] = t;
    lens->last_pop = t;
    lens->points_popped++;
}

static void open_span(lens_t *lens, long p, long t)
{
    if (lens->skip[span_of_point(p)])
        lens->box_count = 0;
    else
        span_box(lens, span_of_point(p));
    lens->have_span = 1;
    lens->lookup_index = 0;
    lens->span_pop = t;
}

/* tag stage: one point or one tile lookup a cycle */
static void tag_stage(lens_t *lens, long t, const long *issue_time, long points_issued)
{
    if (!lens->have_span) {
        long p = lens->points_popped;
        if (p >= points_issued ||
            issue_time[p % RING] + map_latency + POINT_BUFFER > t)
            return;
        pop_point(lens, p, t);
        if (point_opens_row(p))
            return;
        open_span(lens, p, t);
    }

    if (lens->lookup_index < lens->box_count) {
        if (!lookup_tile(lens, 0))
            return;
        lens->lookup_index++;
        if (lens->lookup_index < lens->box_count)
            return;
    }

    push_span(lens, t);
}

/* Tag stage with the RTL's timing.  A closing point is taken two cycles
 * after it reaches the buffer head, once its box has settled, and a ring
 * point three, because it is first copied as the span start.  Lookups start
 * in the next cycle, the span leaves in the cycle after its last lookup, and
 * the next point may be taken in that same cycle.  A row-start point is
 * taken as soon as it is at the head. */
static void tag_stage_timed(lens_t *lens, long t, const long *issue_time, long points_issued)
{
    if (lens->have_span && t > lens->span_pop) {
        if (lens->lookup_index < lens->box_count) {
            if (lookup_tile(lens, REQUEST_FIFO))
                lens->lookup_index++;
            return;
        }
        if (!push_span(lens, t))
            return;
    }

    long p = lens->points_popped;
    if (p >= points_issued)
        return;
    long head = issue_time[p % RING] + map_latency + POINT_BUFFER;
    if (head < lens->last_pop + 1)
        head = lens->last_pop + 1;
    if (point_opens_row(p)) {
        if (t >= head)
            pop_point(lens, p, t);
        return;
    }
    if (lens->have_span || t < head + (span_texels == 1 ? 3 : 2))
        return;
    pop_point(lens, p, t);
    open_span(lens, p, t);
}

static void usage(void)
{
    fprintf(stderr, "usage: texel_path -w W [-s STRIP_TEXELS] [-f FOLD] [-l LATENCY] [-t] FILE\n");
    exit(2);
}

int main(int argc, char **argv)
{
    long strip_texels = 0;
    int fold = MAP_FOLD;
    int option;
    width_w = 0;
    while ((option = getopt(argc, argv, "w:s:f:l:t")) != -1) {
        switch (option) {
        case 'w':
            width_w = atoi(optarg);
            break;
        case 's':
            strip_texels = atol(optarg);
            break;
        case 'f':
            fold = atoi(optarg);
            break;
        case 'l':
            map_latency = atol(optarg);
            break;
        case 't':
            tag_timed = 1;
            break;
        default:
            usage();
        }
    }
    if (optind != argc - 1 || width_w < 2 || width_w > MAX_W || fold < 1 ||
        map_latency < 1)
        usage();

    FILE *file = fopen(argv[optind], "rb");
    if (!file) {
        perror(argv[optind]);
        return 2;
    }
    int32_t header[4];
    if (fread(header, sizeof(int32_t), 4, file) != 4)
        return 2;
    texel_count = header[0];
    span_texels = header[1];
    frame_w = header[2];
    frame_h = header[3];
    if ((span_texels != 1 && span_texels != 4) || texel_count % 64 != 0) {
        fprintf(stderr, "%s: bad header\n", argv[optind]);
        return 2;
    }
    span_count = texel_count / span_texels;
    point_count = span_texels == 4 ? texel_count / 16 * 5 : texel_count;

    int16_t *data = malloc(sizeof(int16_t) * 4 * texel_count);
    if (fread(data, sizeof(int16_t), 4 * texel_count, file) != (size_t)(4 * texel_count))
        return 2;
    uint8_t *skip = malloc(2 * span_count);
    if (fread(skip, 1, 2 * span_count, file) != (size_t)(2 * span_count))
        return 2;
    fclose(file);

    static lens_t lenses[2];
    for (int l = 0; l < 2; l++) {
        lens_t *lens = &lenses[l];
        memset(lens, 0, sizeof(*lens));
        lens->last_pop = -1;
        lens->ix = data + (2 * l) * texel_count;
        lens->iy = data + (2 * l + 1) * texel_count;
        lens->skip = skip + l * span_count;
        for (int s = 0; s < SLOTS; s++) {
            lens->tag_tx[s] = -1;
            lens->tag_ty[s] = -1;
        }
        for (int s = 0; s < MAX_W; s++) {
            lens->slot_col[s] = -1;
            lens->slot_last_user[s] = -1;
            for (int h = 0; h < HISTORY; h++) {
                lens->history_col[s][h] = -1;
                lens->history_ready[s][h] = -1 - h;
            }
        }
    }

    long issue_time[RING];
    long points_issued = 0;
    burst_t bursts[MAX_OUTSTANDING];
    int burst_head = 0, burst_count = 0, round_robin = 0;
    long output = 0, t = 0, r_stall = 0, slot_waits = 0;
    long strips = strip_texels > 0 ? texel_count / strip_texels : 0;
    long *strip_end = calloc(strips + 1, sizeof(long));

    for (t = 0; output < texel_count; t++) {
        /* join: both lenses together, one texel a cycle */
        lens_t *a = &lenses[0], *b = &lenses[1];
        if (a->join_tail > a->join_head && b->join_tail > b->join_head &&
            a->join_arrival[a->join_head % JOIN_DEPTH] <= t &&
            b->join_arrival[b->join_head % JOIN_DEPTH] <= t) {
            a->join_head++;
            b->join_head++;
            output++;
            if (strip_texels > 0 && output % strip_texels == 0)
                strip_end[output / strip_texels - 1] = t;
        }

        for (int l = 0; l < 2; l++) {
            read_stage(&lenses[l], t);
            schedule_stage(&lenses[l], t);
        }

        /* read data: odd beats write the pair and need a free cache cycle */
        if (burst_count > 0) {
            burst_t *head = &bursts[burst_head];
            if (t >= head->accept + READ_LATENCY) {
                lens_t *lens = &lenses[head->lens];
                if ((head->beat & 1) && lens->loaded_this_cycle) {
                    r_stall++;
                } else {
                    head->beat++;
                    if (head->beat == BURST_BEATS) {
                        lens->fills_pending[head->slot]--;
                        if (lens->fills_pending[head->slot] == 0)
                            lens->valid[head->slot] = 1;
                        lens->fills++;
                        burst_head = (burst_head + 1) % MAX_OUTSTANDING;
                        burst_count--;
                    }
                }
            }
        }

        /* read address: one burst a cycle, lenses in turn */
        if (burst_count < MAX_OUTSTANDING) {
            for (int k = 0; k < 2; k++) {
                int l = (round_robin + k) & 1;
                lens_t *lens = &lenses[l];
                if (lens->request_head < lens->request_tail) {
                    request_t *r = &lens->requests[lens->request_head % REQUEST_RING];
                    burst_t *burst = &bursts[(burst_head + burst_count) % MAX_OUTSTANDING];
                    burst->lens = l;
                    burst->slot = r->slot;
                    burst->beat = 0;
                    burst->accept = t;
                    lens->request_head++;
                    burst_count++;
                    round_robin = l ^ 1;
                    break;
                }
            }
        }

        for (int l = 0; l < 2; l++)
            if (tag_timed)
                tag_stage_timed(&lenses[l], t, issue_time, points_issued);
            else
                tag_stage(&lenses[l], t, issue_time, points_issued);

        /* credit return */
        for (int l = 0; l < 2; l++) {
            lens_t *lens = &lenses[l];
            while (lens->points_credited < lens->points_popped &&
                   lens->pop_time[lens->points_credited % RING] + CREDIT_RETURN <= t)
                lens->points_credited++;
        }

        /* The slot count runs from reset, which is taken as the job's first
         * cycle.  A point pair goes only in slot 0 and with a credit for
         * both lenses. */
        if (points_issued < point_count &&
            points_issued - lenses[0].points_credited < POINT_CREDITS &&
            points_issued - lenses[1].points_credited < POINT_CREDITS) {
            if (t % fold == 0) {
                issue_time[points_issued % RING] = t;
                points_issued++;
            } else {
                slot_waits++;
            }
        }

        if (t > 100L * texel_count + 100000) {
            fprintf(stderr, "no progress at cycle %ld, output %ld\n", t, output);
            for (int l = 0; l < 2; l++) {
                lens_t *lens = &lenses[l];
                fprintf(stderr, "lens %d read %ld schedule %ld column %d pushed %ld join %ld\n", l,
                        lens->read, lens->schedule, lens->column_index, lens->spans_pushed,
                        lens->join_tail - lens->join_head);
                for (long v = lens->read; v <= lens->schedule && v < texel_count; v++)
                    fprintf(stderr, "  texel %ld ix %d iy %d\n", v, lens->ix[v], lens->iy[v]);
                for (int s = 0; s < width_w; s++)
                    fprintf(stderr, "  slot %d col %d base %d ready %ld last %ld\n", s,
                            lens->slot_col[s], lens->slot_base[s], lens->slot_ready[s],
                            lens->slot_last_user[s]);
            }
            return 1;
        }
    }

    long cycles = t + TAIL_CYCLES;
    printf("texels %ld cycles %ld loads0 %ld loads1 %ld fills0 %ld fills1 %ld "
           "alloc_waits %ld pending_waits %ld request_waits %ld r_stalls %ld slot_waits %ld ",
           texel_count, cycles, lenses[0].loads, lenses[1].loads,
           lenses[0].fills, lenses[1].fills,
           lenses[0].allocation_waits + lenses[1].allocation_waits,
           lenses[0].pending_fill_waits + lenses[1].pending_fill_waits,
           lenses[0].request_waits + lenses[1].request_waits, r_stall, slot_waits);
    for (int l = 0; l < 2; l++)
        printf("lens%d_wait_span %ld lens%d_wait_ahead %ld lens%d_wait_user %ld "
               "lens%d_wait_tile %ld lens%d_wait_port %ld lens%d_read_wait_schedule %ld "
               "lens%d_read_wait_ready %ld lens%d_read_wait_join %ld\n",
               l, lenses[l].wait_span, l, lenses[l].wait_ahead, l, lenses[l].wait_user,
               l, lenses[l].wait_tile, l, lenses[l].wait_port, l, lenses[l].read_wait_schedule,
               l, lenses[l].read_wait_ready, l, lenses[l].read_wait_join);
    if (strips > 0) {
        printf("strip_end");
        for (long k = 0; k < strips; k++)
            printf(" %ld", strip_end[k]);
        printf("\n");
    }
    free(strip_end);
    free(data);
    free(skip);
    return 0;
}
