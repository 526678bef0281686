// Timeout record builder: collects an expired slot and sends it as a result message
module buf_timeout import trkfit_pkg::*; (
  input  logic        clk,
  input  logic        rst,

  input  logic        beat_valid,
  input  logic [2:0]  beat_index,
  input  beat_t       beat_data,
  input  logic        keep_high,
  input  logic        keep_low,
  input  tstamp_t     stamp,

  output beat_t       tmo_data,
  output logic        tmo_valid,
  output logic        tmo_last,
  input  logic        tmo_ready,
  output logic        sent
);

  word_t                 header;
  tstamp_t               commit_stamp;
  logic [N_LAYERS-1:0]   layers;
  logic [HITID_W-1:0]    ids [N_LAYERS];
  logic                  sending;
  logic [2:0]            send_beat;

  // The first hit of a layer in candidate order gives its identifier.
  always_ff @(posedge clk) begin
    if (rst) begin
      sending   <= 1'b0;
      send_beat <= '0;
    end else begin
      if (beat_valid && beat_index == 3'd0) begin
        header       <= beat_data[71:36];
        commit_stamp <= stamp;
        layers       <= '0;
        for (int layer = 0; layer < N_LAYERS; layer++) ids[layer] <= '0;
      end

      if (beat_valid && beat_index >= 3'd2) begin
        for (int layer = 0; layer < N_LAYERS; layer++) begin
          if (keep_high && hit_layer(beat_data[71:36]) == 4'(layer) && !layers[layer]) begin
            ids[layer]    <= hit_id(beat_data[71:36]);
            layers[layer] <= 1'b1;
          end else if (keep_low && hit_layer(beat_data[35:0]) == 4'(layer) && !layers[layer]) begin
            ids[layer]    <= hit_id(beat_data[35:0]);
            layers[layer] <= 1'b1;
          end
        end
      end

      if (beat_valid && beat_index == 3'd7) begin
        sending   <= 1'b1;
        send_beat <= '0;
      end

      if (tmo_valid && tmo_ready) begin
        send_beat <= send_beat + 3'd1;
        if (send_beat == 3'(RESULT_BEATS - 1)) sending <= 1'b0;
      end
    end
  end

  // message beats
  word_t record_w0, record_w1;
  logic [FLAG_W-1:0] flags;

  always_comb begin
    flags = '0;
    flags[FLAG_TIMEOUT] = 1'b1;
    record_w0 = {REC_FLAGGED, flags, hdr_hits(header), hdr_link(header), hdr_index(header),
                 header[11:0]};
    record_w1 = {layers, 12'd0, 12'd0};
    case (send_beat)
      3'd0:    tmo_data = {record_w0, record_w1};
      3'd1:    tmo_data = '0;
      3'd2:    tmo_data = {2'b00, ids[4], ids[3], ids[2], ids[1], ids[0]};
      3'd3:    tmo_data = {2'b00, ids[9], ids[8], ids[7], ids[6], ids[5]};
      default: tmo_data = {12'd0, commit_stamp, layers, ids[11], ids[10]};
    endcase
  end

  assign tmo_valid = sending && !rst;
  assign tmo_last  = send_beat == 3'(RESULT_BEATS - 1);
  assign sent      = tmo_valid && tmo_ready && tmo_last;

endmodule
