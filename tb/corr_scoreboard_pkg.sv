// Dump record checking against the reference arithmetic
`timescale 1ns/1ps

package corr_scoreboard_pkg;

  import corr_model_pkg::*;

  typedef struct {
    tone_config_t settings;
    int first;
    int last;
  } tone_version_t;

  typedef struct {
    bit [63:0] beat [5];
    int block;
    int channel;
    longint cycle;
  } dump_t;

  bit scoreboard_verbose = 0;

  // Word-1 writes of one channel and the block each was first used in
  class channel_history;
    bit [255:0] words [$];
    int firsts [$];
    int lasts [$];
    int first_use [int];

    function void add(bit [255:0] word1, int first, int last);
      words.push_back(word1);
      firsts.push_back(first);
      lasts.push_back(last);
    endfunction
  endclass

  class corr_scoreboard;
    sample_source source;

    // Firmware writes, each with the first and last block (epoch for tone
    // settings) in which it may first take effect
    channel_history history [CHANNELS];
    int word1_used [CHANNELS];
    tone_version_t tone_versions [$];
    int tone_used;

    bit [255:0] word0 [CHANNELS];
    bit unknown_sums [CHANNELS];

    dump_t pending [$];
    int first_complete_epoch [int];
    int processed;
    int newest_block;
    int last_epoch;
    bit offset_known;
    int offset;
    epoch_data cache [longint];
    epoch_data override_data;

    // Results
    int block_source [int];
    int block_tone [int];
    int block_matched [int];
    int block_checked [int];
    int blank_blocks;
    int records_checked;
    int records_matched;
    int missing [2];
    int generation;
    bit allow_missing;
    int expected_tone_block [int];

    function new(sample_source source);
      this.source = source;
      generation = 0;
      tone_versions.delete();
      begin
        tone_version_t initial_tone;
        for (int b = 0; b < 3; b++) begin
          initial_tone.settings.incr[b] = 0;
          initial_tone.settings.scale[b] = 0;
        end
        initial_tone.first = 0;
        initial_tone.last = 0;
        tone_versions.push_back(initial_tone);
      end
      start_generation();
    endfunction

    // A core reset clears every channel, restarts the time base and loads the
    // shadows with the ring's newest settings.
    function void start_generation();
      for (int c = 0; c < CHANNELS; c++) begin
        history[c] = new();
        history[c].add('0, 0, 0);
        word1_used[c] = 0;
        word0[c] = '0;
        unknown_sums[c] = 0;
      end
      tone_used = tone_versions.size() - 1;
      pending.delete();
      first_complete_epoch.delete();
      block_source.delete();
      block_tone.delete();
      block_matched.delete();
      block_checked.delete();
      processed = -1;
      newest_block = -1;
      last_epoch = -1000000;
      offset_known = 0;
      blank_blocks = 0;
      missing[0] = 0;
      missing[1] = 0;
      allow_missing = 0;
      cache.delete();
      generation++;
    endfunction

    function void core_reset();
      allow_missing = 1;
      finish();
      start_generation();
    endfunction

    function void new_stream();
      cache.delete();
    endfunction

    function void write_word1(int channel, bit [255:0] word1, int first, int last);
      if (channel >= CHANNELS)
        return;
      if (history[channel].words[history[channel].words.size() - 1] == word1)
        return;
      history[channel].add(word1, first, last);
    endfunction

    function void write_tone(tone_config_t settings, int first, int last);
      tone_version_t version;
      version.settings = settings;
      version.first = first;
      version.last = last;
      tone_versions.push_back(version);
    endfunction

    function tone_config_t newest_tone();
      return tone_versions[tone_versions.size() - 1].settings;
    endfunction

    function epoch_data epoch(int j, int tone);
      longint key;
      epoch_data data;
      key = (longint'(j) << 16) | longint'(tone);
      if (cache.exists(key))
        return cache[key];
      data = new();
      for (int b = 0; b < 3; b++)
        for (int n = 0; n < SAMPLES; n++)
          data.sample[b][n] = source.sample(b, j, n);
      data.track(tone_versions[tone].settings);
      cache[key] = data;
      return data;
    endfunction

    // Candidates in order of preference: the newest version certainly in
    // effect, then later ones that may be.
    function void word1_options(int channel, int block, ref int options [$]);
      int base;
      options.delete();
      base = word1_used[channel];
      for (int v = base + 1; v < history[channel].words.size(); v++)
        if (history[channel].lasts[v] <= block)
          base = v;
      options.push_back(base);
      for (int v = base + 1; v < history[channel].words.size(); v++)
        if (history[channel].firsts[v] <= block)
          options.push_back(v);
    endfunction

    function void tone_options(int j, ref int options [$]);
      int base;
      options.delete();
      base = tone_used;
      for (int v = base + 1; v < tone_versions.size(); v++)
        if (tone_versions[v].last <= j)
          base = v;
      options.push_back(base);
      for (int v = base + 1; v < tone_versions.size(); v++)
        if (tone_versions[v].first <= j)
          options.push_back(v);
    endfunction

    function bit same_record(slot_result_t result, dump_t dump, bit header_only);
      if (!result.dump)
        return 0;
      if (header_only)
        return result.record[0][61:0] == dump.beat[0][61:0];
      if (unknown_sums[dump.channel])
        return result.record[0] == dump.beat[0] && result.record[1] == dump.beat[1]
               && result.record[2][33:0] == dump.beat[2][33:0]
               && result.record[4][63:50] == dump.beat[4][63:50];
      for (int b = 0; b < 5; b++)
        if (result.record[b] != dump.beat[b])
          return 0;
      return 1;
    endfunction

    // Word-1 version under which the dump matches, or -1
    function int match_dump(dump_t dump, epoch_data data, int block, bit header_only);
      int options [$];
      slot_result_t result;
      word1_options(dump.channel, block, options);
      foreach (options[i]) begin
        result = run_slot(word0[dump.channel], history[dump.channel].words[options[i]], data,
                          block);
        if (same_record(result, dump, header_only))
          return options[i];
      end
      return -1;
    endfunction

    function bit all_match(dump_t dumps [$], epoch_data data, int block);
      foreach (dumps[i])
        if (match_dump(dumps[i], data, block, 0) < 0)
          return 0;
      return 1;
    endfunction

    function void add_dump(bit [63:0] beat [5], int complete_epoch, longint cycle);
      dump_t dump;
      bit [47:0] stamp;
      for (int b = 0; b < 5; b++)
        dump.beat[b] = beat[b];
      stamp = beat[0][47:0];
      dump.channel = beat[0][54:48];
      dump.block = int'(stamp >> 10);
      dump.cycle = cycle;
      if (stamp[9:0] != 10'h3ff || beat[0][63]) begin
        report_error($sformatf("dump header %h has a bad stamp or bit 63", beat[0]));
        return;
      end
      if (dump.channel >= CHANNELS) begin
        report_error($sformatf("dump header %h names channel %0d", beat[0], dump.channel));
        return;
      end
      if (dump.block <= processed) begin
        report_error($sformatf("dump of channel %0d for block %0d arrived after block %0d was closed",
                               dump.channel, dump.block, processed));
        return;
      end
      if (!first_complete_epoch.exists(dump.block))
        first_complete_epoch[dump.block] = complete_epoch;
      pending.push_back(dump);
      if (dump.block > newest_block)
        newest_block = dump.block;
      while (processed + 1 < newest_block - 1)
        resolve(processed + 1);
    endfunction

    // Close every block seen so far
    function void finish();
      while (processed < newest_block)
        resolve(processed + 1);
    endfunction

    function void resolve(int block);
      dump_t dumps [$];
      dump_t rest [$];
      int candidates [$];
      int tones [$];
      int chosen_source;
      int chosen_tone;
      bit found;
      bit any_blank;
      int newest;
      int lowest;

      foreach (pending[i])
        if (pending[i].block == block)
          dumps.push_back(pending[i]);
        else
          rest.push_back(pending[i]);
      pending = rest;

      if (dumps.size() == 0) begin
        process(block, SOURCE_UNKNOWN, tone_used, dumps);
        return;
      end

      any_blank = 0;
      foreach (dumps[i])
        if (dumps[i].beat[0][62])
          any_blank = 1;

      // Sources to try
      if (any_blank)
        candidates.push_back(SOURCE_BLANK);
      if (offset_known) begin
        candidates.push_back(block + offset);
      end else begin
        newest = first_complete_epoch[block];
        lowest = newest - 4;
        if (lowest <= last_epoch)
          lowest = last_epoch + 1;
        for (int j = newest; j >= lowest; j--)
          candidates.push_back(j);
      end
      if (!any_blank)
        candidates.push_back(SOURCE_BLANK);

      found = 0;
      chosen_source = SOURCE_UNKNOWN;
      chosen_tone = tone_used;
      foreach (candidates[i]) begin
        if (found)
          break;
        if (candidates[i] == SOURCE_BLANK) begin
          if (all_match(dumps, null, block)) begin
            found = 1;
            chosen_source = SOURCE_BLANK;
          end
        end else begin
          tone_options(candidates[i], tones);
          foreach (tones[t])
            if (!found && all_match(dumps, epoch(candidates[i], tones[t]), block)) begin
              found = 1;
              chosen_source = candidates[i];
              chosen_tone = tones[t];
            end
        end
      end

      // Look wider for a diagnosis when a block matches no expected source
      if (!found) begin
        newest = first_complete_epoch[block];
        for (int j = newest + 1; j >= newest - 6 && !found; j--) begin
          tone_options(j, tones);
          foreach (tones[t])
            if (!found && all_match(dumps, epoch(j, tones[t]), block)) begin
              found = 1;
              chosen_source = j;
              chosen_tone = tones[t];
            end
        end
        for (int j = newest + 1; j >= newest - 6 && !found; j--)
          for (int t = 0; t < tone_versions.size() && !found; t++)
            if (all_match(dumps, epoch(j, t), block)) begin
              found = 1;
              chosen_source = j;
              chosen_tone = t;
              report_error($sformatf("block %0d correlated epoch %0d with tone settings %0d, not the ones in effect",
                                     block, j, t));
            end
        // The last groups of the epoch tracked with the next settings
        for (int t = 0; t < tone_versions.size() && !found; t++)
          for (int t2 = 0; t2 < tone_versions.size() && !found; t2++)
            for (int g = 63; g >= 60 && !found && t2 != t; g--) begin
              epoch_data mixed;
              int j;
              j = offset_known ? block + offset : first_complete_epoch[block];
              mixed = new();
              mixed.sample = epoch(j, t).sample;
              mixed.error = epoch(j, t).error;
              for (int h = g; h < GROUPS; h++)
                mixed.error[h] = epoch(j, t2).error[h];
              if (all_match(dumps, mixed, block)) begin
                found = 1;
                chosen_source = j;
                chosen_tone = t;
                override_data = mixed;
                report_error($sformatf("block %0d: groups %0d to 63 of epoch %0d used tone settings %0d, the earlier groups settings %0d",
                                       block, g, j, t2, t));
              end
            end
        if (found && offset_known && chosen_source != block + offset)
          report_error($sformatf("block %0d correlated epoch %0d, but the time base gives epoch %0d",
                                 block, chosen_source, block + offset));
        else if (!found) begin
          report_error($sformatf("block %0d (%0d records) matches no single epoch or blank block",
                                 block, dumps.size()));
          chosen_source = offset_known ? block + offset : first_complete_epoch[block];
          tone_options(chosen_source, tones);
          chosen_tone = tones[0];
        end
      end

      if (chosen_source >= 0) begin
        if (chosen_source <= last_epoch)
          report_error($sformatf("block %0d correlated epoch %0d again (last was %0d)", block,
                                 chosen_source, last_epoch));
        if (!offset_known) begin
          offset_known = 1;
          offset = chosen_source - block;
        end
        last_epoch = chosen_source;
      end
      process(block, chosen_source, chosen_tone, dumps);
    endfunction

    function void process(int block, int source_index, int tone, dump_t dumps [$]);
      epoch_data data;
      int options [$];
      int version;
      int have [CHANNELS];
      slot_result_t result;
      bit header_only;
      int engine;
      int mismatches;

      for (int c = 0; c < CHANNELS; c++)
        have[c] = -1;
      foreach (dumps[i]) begin
        if (have[dumps[i].channel] >= 0)
          report_error($sformatf("channel %0d sent two records for block %0d", dumps[i].channel, block));
        have[dumps[i].channel] = i;
      end

      header_only = (source_index == SOURCE_UNKNOWN);
      mismatches = 0;
      data = (source_index >= 0) ? epoch(source_index, tone) : null;
      if (override_data != null && source_index >= 0)
        data = override_data;
      override_data = null;
      if (source_index >= 0)
        tone_used = tone;
      if (source_index == SOURCE_BLANK)
        blank_blocks++;
      block_source[block] = source_index;
      block_tone[block] = tone;
      block_matched[block] = 0;
      block_checked[block] = 0;

      for (int c = 0; c < CHANNELS; c++) begin
        word1_options(c, block, options);
        version = options[0];

        // Without a record, a later word that stops the record explains it
        if (have[c] < 0 && !allow_missing)
          foreach (options[i]) begin
            result = run_slot(word0[c], history[c].words[options[i]], data, block);
            if (!result.dump) begin
              version = options[i];
              break;
            end
          end

        if (have[c] >= 0) begin
          version = match_dump(dumps[have[c]], data, block, header_only);
          if (version < 0) begin
            version = options[0];
            result = run_slot(word0[c], history[c].words[version], data, block);
            mismatches++;
            if (mismatches <= 2)
              report_mismatch(c, block, source_index, result, dumps[have[c]]);
            else
              error_count++;
          end
        end
        result = run_slot(word0[c], history[c].words[version], data, block);
        if (!history[c].first_use.exists(version))
          history[c].first_use[version] = block;
        word1_used[c] = version;
        word0[c] = result.save;

        if (have[c] >= 0 && result.dump) begin
          records_checked++;
          block_checked[block]++;
          if (same_record(result, dumps[have[c]], header_only)) begin
            records_matched++;
            if (history[c].words[version][161:157] == 0 && !header_only
                && !unknown_sums[c])
              block_matched[block]++;
          end
        end
        if (have[c] >= 0 && !result.dump)
          report_error($sformatf("channel %0d sent a record for block %0d but was not due", c, block));
        if (have[c] < 0 && result.dump) begin
          engine = c / SLOTS;
          missing[engine / TILE_ENGINES]++;
          if (!allow_missing)
            report_error($sformatf("record of channel %0d for block %0d is missing", c, block));
        end

        if (result.dump)
          unknown_sums[c] = 0;
        else if (header_only && result.save[255])
          unknown_sums[c] = 1;
      end
      processed = block;
      if (mismatches > 2)
        $display("[%0t] ERROR %0d records of block %0d differ in all", $time, mismatches, block);
      if (scoreboard_verbose)
        $display("[%0t] block %0d: source %0d, tone %0d, %0d of %0d records match", $time, block,
                 source_index, tone, block_matched[block], dumps.size());
    endfunction

    function void report_mismatch(int channel, int block, int source_index, slot_result_t result,
                                  dump_t dump);
      string text;
      text = $sformatf("record of channel %0d in block %0d (source %0d) differs:", channel, block,
                       source_index);
      if (!result.dump) begin
        report_error({text, " no record expected"});
        return;
      end
      for (int b = 0; b < 5; b++)
        if (result.record[b] != dump.beat[b])
          text = {text, $sformatf(" beat %0d got %h expected %h;", b, dump.beat[b], result.record[b])};
      report_error(text);
    endfunction
  endclass

endpackage
