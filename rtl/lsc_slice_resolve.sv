// Entry choice, checks, new entry and answer of one slice request.
module lsc_slice_resolve
  import lsc_pkg::*;
(
  // REQUEST
  input  logic [2:0]        opcode,
  input  logic [21:0]       move_location,     // RELOCATE's new {segment, offset}
  input  logic              bank,
  input  logic [2:0]        plru,
  input  logic [63:0]       write_entry,       // WRITE entry, parity included
  input  logic              move_parity,       // parity of a RELOCATE's new segment and offset
  input  logic [21:0]       expected,          // {segment, offset} that the entry must hold

  // BUCKET, macro m = bank*4 + way
  input  logic [7:0]        hit,
  input  logic [7:0][63:0]  words,
  input  logic [3:0]        cleared,           // ways just written invalid, not yet seen in words

  // ANSWER
  output logic [3:0]        status,
  output logic              destaged,
  output logic [LOC_W-1:0]  location,
  output logic [LOC_W-1:0]  old_location,

  // UPDATES
  output logic              store,
  output logic [1:0]        store_way,
  output logic [63:0]       store_entry,
  output logic              touch,
  output logic [2:0]        plru_next
);

  logic [7:0]       parity_good;
  logic [7:0]       location_match;
  logic [7:0]       location_parity;

  logic [3:0]       way_hit;
  logic [3:0]       way_valid;
  logic [3:0]       way_destaged;
  logic [3:0]       way_good;
  logic [3:0]       way_match;
  logic [3:0]       way_parity;
  logic [3:0][63:0] way_entry;

  logic             found;
  logic [1:0]       hit_way;
  logic             has_free;
  logic [1:0]       free_way;
  logic [1:0]       pair_has;
  logic             pair;
  logic             side;
  logic [1:0]       evict_way;
  logic             full;

  logic [1:0]       way;
  logic [63:0]      entry;
  logic             good;
  logic             match;
  logic [LOC_W-1:0] entry_location;
  logic [63:0]      destage_entry;
  logic [63:0]      moved_entry;

  // CHECKS ON EVERY WORD
  // Parity and location compares run on all eight registered words so that
  // only a select follows the way choice.
  always_comb begin
    for (int m = 0; m < 8; m++) begin
      parity_good[m] = ~^words[m];
      location_match[m] = (words[m][ENT_OFF_LSB +: SEG_W + OFF_W] == expected);
      location_parity[m] = ^words[m][ENT_OFF_LSB +: SEG_W + OFF_W];
    end
  end

  // BANK SELECT
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_hit[w] = (bank ? hit[4 + w] : hit[w]) && !cleared[w];
      way_entry[w] = bank ? words[4 + w] : words[w];
      way_good[w] = bank ? parity_good[4 + w] : parity_good[w];
      way_match[w] = bank ? location_match[4 + w] : location_match[w];
      way_parity[w] = bank ? location_parity[4 + w] : location_parity[w];
      way_valid[w] = way_entry[w][ENT_VALID] && !cleared[w];
      way_destaged[w] = way_entry[w][ENT_DESTAGED] && !cleared[w];
    end
  end

  // HIT WAY
  assign found = |way_hit;

  always_comb begin
    if (way_hit[0]) begin
      hit_way = 2'd0;
    end
    else if (way_hit[1]) begin
      hit_way = 2'd1;
    end
    else if (way_hit[2]) begin
      hit_way = 2'd2;
    end
    else begin
      hit_way = 2'd3;
    end
  end

  // LOWEST FREE WAY
  assign has_free = !(&way_valid);

  always_comb begin
    if (!way_valid[0]) begin
      free_way = 2'd0;
    end
    else if (!way_valid[1]) begin
      free_way = 2'd1;
    end
    else if (!way_valid[2]) begin
      free_way = 2'd2;
    end
    else begin
      free_way = 2'd3;
    end
  end

  // EVICTION WALK AMONG DESTAGED WAYS
  assign pair_has = {way_destaged[3] | way_destaged[2], way_destaged[1] | way_destaged[0]};
  assign pair = pair_has[plru[0]] ? plru[0] : !plru[0];
  assign side = pair ? plru[2] : plru[1];
  assign evict_way = {pair, way_destaged[{pair, side}] ? side : !side};
  assign full = !has_free && !(|way_destaged);

  // USED WAY
  always_comb begin
    if (found) begin
      way = hit_way;
    end
    else if (has_free) begin
      way = free_way;
    end
    else begin
      way = evict_way;
    end
  end

  assign entry = way_entry[way];
  assign good = way_good[way];
  assign match = way_match[way];
  assign entry_location = entry[LOC_W-1:0];

  // CHANGED ENTRIES
  // Both keep the parity even by flipping it with the bits they change.
  assign destage_entry = {entry[ENT_PARITY] ^ !entry[ENT_DESTAGED], entry[ENT_VALID], 1'b1, entry[60:0]};
  assign moved_entry = {entry[ENT_PARITY] ^ way_parity[way] ^ move_parity, entry[ENT_VALID:ENT_TAG_LSB], move_location, entry[7:0]};

  // DECISION
  always_comb begin
    status = ST_BAD_REQUEST;
    destaged = 1'b0;
    location = '0;
    old_location = '0;
    store = 1'b0;
    store_entry = '0;
    touch = 1'b0;

    case (opcode)
      SOP_LOOKUP: begin
        if (!found) begin
          status = ST_MISS;
        end
        else if (!good) begin
          status = ST_PARITY;
          store = 1'b1;
        end
        else begin
          status = ST_HIT;
          destaged = entry[ENT_DESTAGED];
          location = entry_location;
          touch = 1'b1;
        end
      end

      SOP_WRITE: begin
        if (!found && full) begin
          status = ST_FULL;
        end
        else if ((found || !has_free) && !good) begin
          status = ST_PARITY;
          store = 1'b1;
        end
        else begin
          if (found) begin
            status = ST_REPLACED;
            old_location = entry_location;
          end
          else if (has_free) begin
            status = ST_WRITE_NEW;
          end
          else begin
            status = ST_EVICTED;
            old_location = entry_location;
          end
          destaged = write_entry[ENT_DESTAGED];
          location = write_entry[LOC_W-1:0];
          store = 1'b1;
          store_entry = write_entry;
          touch = 1'b1;
        end
      end

      SOP_INVALIDATE: begin
        if (!found) begin
          status = ST_NOT_FOUND;
        end
        else if (!good) begin
          status = ST_PARITY;
          store = 1'b1;
        end
        else begin
          status = ST_OK;
          old_location = entry_location;
          store = 1'b1;
        end
      end

      SOP_DESTAGE: begin
        if (!found) begin
          status = ST_NOT_FOUND;
        end
        else if (!good) begin
          status = ST_PARITY;
          store = 1'b1;
        end
        else if (match) begin
          status = ST_OK;
          destaged = 1'b1;
          location = entry_location;
          store = 1'b1;
          store_entry = destage_entry;
        end
        else begin
          status = ST_STALE;
          destaged = entry[ENT_DESTAGED];
          location = entry_location;
        end
      end

      SOP_CHECK: begin
        old_location = {expected, 8'd0};
        if (!found) begin
          status = ST_DEAD;
        end
        else if (!good) begin
          status = ST_PARITY;
          store = 1'b1;
        end
        else begin
          status = match ? ST_LIVE : ST_DEAD;
          destaged = entry[ENT_DESTAGED];
          location = entry_location;
          old_location = {expected, entry[7:0]};
        end
      end

      SOP_RELOCATE: begin
        old_location = {expected, 8'd0};
        if (!found) begin
          status = ST_STALE;
        end
        else if (!good) begin
          status = ST_PARITY;
          store = 1'b1;
        end
        else if (match) begin
          status = ST_OK;
          destaged = entry[ENT_DESTAGED];
          location = moved_entry[LOC_W-1:0];
          old_location = {expected, entry[7:0]};
          store = 1'b1;
          store_entry = moved_entry;
        end
        else begin
          status = ST_STALE;
          destaged = entry[ENT_DESTAGED];
          location = entry_location;
          old_location = {expected, entry[7:0]};
        end
      end

      SOP_SET_VICTIM: begin
        status = ST_OK;
      end

      default: begin
        status = ST_BAD_REQUEST;
      end
    endcase
  end

  assign store_way = way;

  // PSEUDO-LRU UPDATE
  // The bits on the used way's path are turned to point at the other side.
  always_comb begin
    plru_next = plru;
    plru_next[0] = !way[1];
    if (way[1]) begin
      plru_next[2] = !way[0];
    end
    else begin
      plru_next[1] = !way[0];
    end
  end

endmodule
