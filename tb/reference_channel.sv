`timescale 1ns/1ps
// Reference channel of the specification, four PAM4 lanes into the ADC word
module reference_channel (
    input  logic        adc_clk,
    output logic [63:0] adc_data
);

    localparam int HISTORY = 65536;
    localparam longint HISTORY_MASK = HISTORY - 1;
    localparam int SPAN = 8;
    localparam int STEPS = 256;
    localparam int POINTS = 2 * SPAN * STEPS + 1;
    localparam real PI = 3.14159265358979;

    // Set by the bench before the first word
    real        offset_ppm [4];
    real        phase [4];
    int         skew [4];
    bit         dark [4];
    real        precursor;
    real        noise_rms;
    real        coupling;
    int         frame_length;
    int         preamble_length;
    logic [7:0] preamble [512];

    // While constant is set every word of lane c is constant_word[c], for exact slicer checks
    bit          constant;
    logic [15:0] constant_word [4];

    // Post-cursors of the direct path, 0.35 and 0.10 from start(), both 0 for a channel without ISI
    real        postcursor [2];

    // Preamble symbols of a source with index in [corrupt_from, corrupt_to) are sent inverted
    longint     corrupt_from [4];
    longint     corrupt_to [4];

    // Preamble indices marked in flip_index are sent inverted on lane flip_lane, for source
    // indices in [flip_from, flip_to)
    int         flip_lane;
    bit         flip_index [512];
    longint     flip_from;
    longint     flip_to;

    // Transmitted symbols, as level indices 0 to 3
    logic [1:0] symbol [4][HISTORY];
    longint     generated [4];
    real        position [4];
    real        last_edge;
    longint     words;

    // Symbols in ADC slots, filtered by the symbol-spaced response of each path kind
    real        slot_level [4][HISTORY];
    real        direct_path [4][HISTORY];
    real        near_path [4][HISTORY];
    real        far_path [4][HISTORY];
    longint     slots [4];

    real pulse_table [POINTS];
    real weight [2 * SPAN];

    // Waveforms of each source at one ADC instant, and the value that each lane receives
    real direct_wave [4];
    real near_wave [4];
    real far_wave [4];
    real received [4];

    longint unsigned random_state;
    bit  spare_ready;
    real spare_normal;

    function automatic real raised_cosine(real v);
        real denominator;
        if (v == 0.0)
            return 1.0;
        denominator = 1.0 - v * v;
        if (denominator < 1.0e-9 && denominator > -1.0e-9)
            return 0.0;
        return ($sin(PI * v) / (PI * v)) * $cos(PI * 0.5 * v) / denominator;
    endfunction

    function void build_table();
        for (int point = 0; point < POINTS; point++)
            pulse_table[point] = raised_cosine(real'(point) / STEPS - SPAN);
    endfunction

    function longint unsigned next_random();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 7);
        random_state = random_state ^ (random_state << 17);
        return random_state;
    endfunction

    function real uniform();
        return (real'(next_random() >> 11) + 0.5) / 9007199254740992.0;
    endfunction

    function real normal();
        real radius;
        real angle;
        if (spare_ready) begin
            spare_ready = 0;
            return spare_normal;
        end
        radius = $sqrt(-2.0 * $ln(uniform()));
        angle = 2.0 * PI * uniform();
        spare_normal = radius * $sin(angle);
        spare_ready = 1;
        return radius * $cos(angle);
    endfunction

    function void start(longint unsigned seed);
        random_state = seed * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D;
        if (random_state == 0)
            random_state = 1;
        for (int lane = 0; lane < 4; lane++) begin
            generated[lane] = 0;
            corrupt_from[lane] = 0;
            corrupt_to[lane] = 0;
            slots[lane] = 0;
            position[lane] = 32.0;
        end
        flip_lane = 0;
        flip_from = 0;
        flip_to = 0;
        for (int index = 0; index < 512; index++)
            flip_index[index] = 0;
        coupling = 1.0;
        postcursor[0] = 0.35;
        postcursor[1] = 0.10;
        constant = 0;
        words = 0;
        last_edge = -1.0;
        build_table();
    endfunction

    function automatic logic [1:0] gray_to_level(logic [1:0] code);
        return {code[1], code[1] ^ code[0]};
    endfunction

    function void generate_until(int source, longint index);
        longint frame_position;
        logic [1:0] level;
        while (generated[source] <= index) begin
            frame_position = generated[source] % frame_length;
            if (frame_position < preamble_length) begin
                level = gray_to_level(preamble[frame_position][2*source +: 2]);
                if (generated[source] >= corrupt_from[source] && generated[source] < corrupt_to[source])
                    level = ~level;
                if (source == flip_lane && flip_index[frame_position] && generated[source] >= flip_from
                    && generated[source] < flip_to)
                    level = ~level;
            end else
                level = 2'(next_random() >> 20);
            symbol[source][generated[source] & HISTORY_MASK] = level;
            generated[source]++;
        end
    endfunction

    function logic [1:0] transmitted(int source, longint index);
        return symbol[source][index % HISTORY];
    endfunction

    // Slot k of a source carries its symbol k - skew, and the filtered values of slot k need slot k + 1
    function void fill_slots(int source, longint slot);
        longint k;
        real    level;
        while (slots[source] <= slot + 1) begin
            k = slots[source];
            if (k - skew[source] < 0) begin
                level = 0.0;
            end else begin
                generate_until(source, k - skew[source]);
                case (symbol[source][(k - skew[source]) & HISTORY_MASK])
                    2'd0: level = -3.0;
                    2'd1: level = -1.0;
                    2'd2: level = 1.0;
                    default: level = 3.0;
                endcase
            end
            slot_level[source][k & HISTORY_MASK] = level;
            if (k >= 3) begin
                direct_path[source][(k - 1) & HISTORY_MASK] = precursor * level + slot_level[source][(k - 1) & HISTORY_MASK]
                                                        + postcursor[0] * slot_level[source][(k - 2) & HISTORY_MASK]
                                                        + postcursor[1] * slot_level[source][(k - 3) & HISTORY_MASK];
                near_path[source][(k - 1) & HISTORY_MASK] = 0.10 * slot_level[source][(k - 1) & HISTORY_MASK]
                                                      + 0.05 * 0.35 * slot_level[source][(k - 2) & HISTORY_MASK];
                far_path[source][(k - 1) & HISTORY_MASK] = 0.05 * slot_level[source][(k - 1) & HISTORY_MASK]
                                                     + 0.05 * 0.35 * slot_level[source][(k - 2) & HISTORY_MASK];
            end
            slots[source]++;
        end
    endfunction

    // Pulse weights of the 2 * SPAN slots around position u
    function void prepare_weights(real u);
        real x;
        int  index;
        real fraction;
        for (int n = 0; n < 2 * SPAN; n++) begin
            x = (u - ($floor(u) - SPAN + 1 + n) + SPAN) * STEPS;
            index = int'($floor(x));
            fraction = x - index;
            if (index < 0 || index >= POINTS - 1)
                weight[n] = 0.0;
            else
                weight[n] = pulse_table[index] * (1.0 - fraction) + pulse_table[index + 1] * fraction;
        end
    endfunction

    // Every source is taken on its own symbol timing (phase, offset and skew), and the crosstalk
    // that lane i sees from lane j is lane j's coupled waveform at the instant that lane i samples.
    function void receive(real delay);
        real u;
        longint first;

        for (int source = 0; source < 4; source++) begin
            direct_wave[source] = 0.0;
            near_wave[source] = 0.0;
            far_wave[source] = 0.0;
            if (dark[source])
                continue;
            u = position[source] + delay * (1.0 + offset_ppm[source] * 1.0e-6) / 8.0 - phase[source];
            first = longint'($floor(u)) - SPAN + 1;
            fill_slots(source, first + 2 * SPAN);
            prepare_weights(u);
            for (int n = 0; n < 2 * SPAN; n++) begin
                direct_wave[source] += direct_path[source][(first + n) & HISTORY_MASK] * weight[n];
                near_wave[source] += near_path[source][(first + n) & HISTORY_MASK] * weight[n];
                far_wave[source] += far_path[source][(first + n) & HISTORY_MASK] * weight[n];
            end
        end

        // A dark receiver still sees the crosstalk of the other channels at the ADC array
        for (int receiver = 0; receiver < 4; receiver++) begin
            received[receiver] = direct_wave[receiver];
            for (int source = 0; source < 4; source++) begin
                if (source == receiver + 1 || source == receiver - 1)
                    received[receiver] += coupling * near_wave[source];
                else if (source != receiver)
                    received[receiver] += coupling * far_wave[source];
            end
            received[receiver] *= 24.0;
        end
    endfunction

    function logic [7:0] quantize(real value);
        real rounded;
        rounded = $floor(value + noise_rms * normal() + 0.5);
        if (rounded > 127.0)
            rounded = 127.0;
        if (rounded < -128.0)
            rounded = -128.0;
        return 8'(int'(rounded));
    endfunction

    // One word per edge, changed 3.4 ns after it
    logic [63:0] next_word;
    real now;
    real half_period;

    initial adc_data = '0;

    always @(posedge adc_clk) begin
        now = $realtime;
        // After a stopped clock the second sample keeps the nominal spacing
        if (last_edge < 0.0 || now - last_edge > 12.0)
            half_period = 4.0;
        else
            half_period = (now - last_edge) / 2.0;
        for (int lane = 0; lane < 4; lane++) begin
            if (last_edge >= 0.0)
                position[lane] += (now - last_edge) * (1.0 + offset_ppm[lane] * 1.0e-6) / 8.0;
        end
        last_edge = now;
        receive(0.0);
        for (int lane = 0; lane < 4; lane++)
            next_word[16*lane +: 8] = quantize(received[lane]);
        receive(half_period);
        for (int lane = 0; lane < 4; lane++) begin
            next_word[16*lane + 8 +: 8] = quantize(received[lane]);
            if (constant)
                next_word[16*lane +: 16] = constant_word[lane];
        end
        words++;
        #3.4;
        adc_data = next_word;
    end

endmodule
