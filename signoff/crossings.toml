# Clock-domain crossings of roc_chip

# Gray pointers
[[crossing]]
scheme = "synchroniser"
from = [
  "u_core.g_channel[*].u_channel.g_link[*].u_link.u_write.g_pointer[*].u_copy.copy_q",
  "u_core.g_channel[*].u_channel.g_link[*].u_link.u_read.g_pointer[*].u_copy.copy_q",
  "u_core.u_queue.g_write_pointer[*].u_copy.copy_q",
  "u_core.u_queue.g_read_pointer[*].u_copy.copy_q",
  "u_core.u_output.u_crossing.g_write_pointer[*].u_copy.copy_q",
  "u_core.u_output.u_crossing.g_read_pointer[*].u_copy.copy_q",
]
reason = "Gray-coded FIFO pointer. Each of its three copies has its own two-flop synchronizer, and the receiving side votes the three synchronized values. The SDC bounds the paths to 8 ns, so the synchronizers see one bit change at a time."

# Flush handshakes
[[crossing]]
scheme = "synchroniser"
from = [
  "u_core.g_channel[*].u_channel.u_flush.g_side_*[*].u_copy.copy_q",
  "u_core.u_queue.u_flush.g_side_*[*].u_copy.copy_q",
  "u_core.u_output.u_crossing.u_flush.g_side_*[*].u_copy.copy_q",
]
reason = "Four-phase flush handshake on levels. Each side's request and acknowledge are three copies, each copy crosses on a two-flop synchronizer of its own, and the other side votes the three synchronized values. Each level stays up until the other side has answered it."

# Status levels and event toggles
[[crossing]]
scheme = "synchroniser"
from = [
  "u_core.g_channel[*].u_channel.attention_q",
  "u_core.g_channel[*].u_channel.g_link[*].u_link.u_write.attention_q",
  "u_core.u_queue.activity_q",
  "u_core.g_channel[*].u_channel.g_link[*].u_link.u_write.error_toggle_q",
  "u_core.g_channel[*].u_channel.g_link[*].u_link.u_write.overflow_toggle_q",
  "u_core.u_trigger.trigger_locked_bunch",
  "u_core.u_trigger.trigger_error_toggle",
  "u_core.u_trigger.trigger_corrected_toggle",
  "u_core.u_output.u_lanes.lanes_running_bunch",
]
reason = "Level or toggle from a single flop. The core detects a toggle's edge after the synchronizer, and a link's error toggle flips at most once in four crossings."

# BIST select
[[crossing]]
scheme = "synchroniser"
from = ["bist_mode"]
reason = "The bist_mode pad changes while the clocks run. It reaches three two-flop synchronizers in each domain and nothing else, and each domain votes the three and gives every unit the vote."

# Command request
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_command.g_request[*].u_copy.copy_q"]
reason = "Request level of an SPI command. It stays up until the synchronized acknowledge comes back."

# Command acknowledge
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_command.g_acknowledge[*].u_copy.copy_q"]
reason = "Acknowledge level of an SPI command. It rises when the command is confirmed and stays up until the synchronized request has fallen and the frame has gone out. Each of its three copies has its own two-flop synchronizer, and the core votes the three."

# SPI request toggle
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.g_request_toggle[*].u_copy.copy_q"]
reason = "Request toggle of a finished SPI word. Each of its three copies has its own two-flop synchronizer, and the core takes a change only when all three synchronized copies agree and differ from its record of the last toggle taken."

# Crossing counter and BCR count
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_trigger.crossing_gray_bunch", "u_core.u_trigger.g_bcr_count[*].u_copy.copy_q"]
reason = "Gray-coded crossing counter and the three copies of the BCR count beside it. The counter has one two-flop synchronizer and each count copy its own, and the builder votes the three count copies and takes the whole value only after two equal samples in a row, because a BCR changes many bits at once. Each value settles within the 8 ns bound and then holds for at least two core cycles."

# Reset pads
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "bunch_rst_n"]
modes = ["func", "bist"]
reason = "Asserted asynchronously and released through the three reset synchronizers of its own domain. Both modes hold test_mode low, so the bypass mux passes the synchronized reset."

# Reset bypass in test mode
[[crossing]]
scheme = "other"
from = ["core_rst_n", "bunch_rst_n"]
modes = ["shift"]
reason = "In test mode each pad drives its domain's reset through the bypass mux, so that a shifted 0 in a synchronizer never resets a domain. The tester holds both pads inactive while it shifts."

# Pending-event queue entries
[[crossing]]
scheme = "qualified"
from = ["u_core.u_queue.g_entry[*].stored"]
reason = "Queue entry, written a bunch cycle before the write pointer moves over it and held until the read pointer passes it. The core's head register loads it only when the synchronized write pointer shows it."

# Output crossing words
[[crossing]]
scheme = "qualified"
from = ["u_core.u_output.u_crossing.g_entry[*].stored"]
reason = "Output word, written a core cycle before the write pointer moves over it and held until the read pointer passes it. The lanes take it only while the synchronized write pointer shows it."

# SPI command fields
[[crossing]]
scheme = "qualified"
from = ["u_core.u_registers.u_issue.g_copy[*].u_copy.copy_q", "u_core.u_registers.u_payload.g_copy[*].u_copy.copy_q"]
reason = "Command fields, written a core cycle before the request rises. The bunch side stages them once, in the cycle after it sees the synchronized request, and sends them only after the request has stayed up for three more bunch cycles."

# Settings restore
[[crossing]]
scheme = "other"
from = ["u_core.u_bunch_settings.u_settings.g_copy[*].u_copy.copy_q"]
reason = "Bunch copies of the settings. The core restores from them once after a core reset, 16 cycles after the reset ends and only while the synchronized acknowledge is low, so no transfer changes them. The acknowledge is voted from three copies ahead of its synchronizer, so the restore cannot be listed as qualified."

# Voted single bits
[[crossing]]
scheme = "other"
from = [
  "u_core.u_bunch_settings.u_request.g_copy[*].u_copy.copy_q",
  "u_core.u_bunch_settings.u_acknowledge.g_copy[*].u_copy.copy_q",
  "u_core.u_bunch_settings.u_valid.g_copy[*].u_copy.copy_q",
  "u_core.g_channel[*].u_channel.g_link[*].u_link.u_receiver.u_state.g_copy[*].u_copy.copy_q",
]
to = [
  "u_core.u_bunch_settings.u_bunch_sync.stage1",
  "u_core.u_bunch_settings.u_core_sync.stage1",
  "u_core.u_registers.u_link_aligned_sync.stage1",
]
reason = "One bit of a triplicated register, whose three copies meet in a majority voter ahead of a single two-flop synchronizer. The copies load the same next value at the same edge, so they all move in one direction, and a majority is a positive function, so the vote changes once and cannot glitch. An upset copy alone leaves the vote unchanged."

# SPI word
[[crossing]]
scheme = "other"
from = ["u_core.u_spi.word_write", "u_core.u_spi.word_address", "u_core.u_spi.word_data"]
to = ["u_core.u_spi.spi_write", "u_core.u_spi.spi_address", "u_core.u_spi.spi_write_data"]
reason = "Finished SPI word, loaded at the edge at which the request toggle changes and held until the next frame ends, at least 3.2 us later. The core loads it only when all three synchronized copies of the toggle show the change, at least two core cycles after that edge."

# Settings word to the bunch copies
[[crossing]]
scheme = "other"
from = ["u_core.u_bunch_settings.snapshot"]
to = ["u_core.u_bunch_settings.staged"]
reason = "Settings word, loaded at the edge at which the request rises and held while it is up. The bunch side stages it when it first sees the synchronized request. That synchronizer takes the voted request, so the stage enable cannot be traced to a synchroniser entry."

# Core reset of the SPI word
[[crossing]]
scheme = "other"
from = ["u_core.u_clocks.g_reset[*].u_core_reset.stage2"]
to = ["u_core.u_spi.word_write", "u_core.u_spi.word_address", "u_core.u_spi.word_data", "u_core.u_spi.g_request_toggle[*].u_copy.copy_q"]
reason = "The SPI slave's finished word and request toggle are reset by the synchronized core reset, because spi_sclk runs only inside a frame and could not release a synchronizer of its own. The release is asynchronous to spi_sclk, so the interface requires 100 ns from the rise of core_rst_n to the 32nd rising edge of a frame that must be executed."

# SPI response
[[crossing]]
scheme = "other"
from = ["u_core.u_registers.spi_response"]
to = ["u_core.u_spi.shift", "u_core.u_spi.miso_q", "spi_miso"]
reason = "Held data. The response register changes a few core cycles after a frame ends, and the interface leaves at least 500 ns from the 32nd rising edge to the first rising edge of the next frame, at which the shift register and the output flop load it. Bit 31 reaches spi_miso through the first-bit mux from the fall of spi_cs_n, within the same time."
