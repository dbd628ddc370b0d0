# path classes of the gap: label, start instances, end instances ("-" for any, "ports" for ports)
set gap_classes {
    {allocator_search u_allocator.* u_allocator.*}
    {allocator_to_timer u_allocator.* u_timer.*}
    {table_read u_op_pipe.g_way*.u_way.u_array.u_ram -}
    {table_address - u_op_pipe.g_way*.u_way.u_array.u_ram}
    {pending_forward u_op_pipe.g_way*.u_way.pending* u_op_pipe.u_hit_resolve.*}
    {stash_match u_op_pipe.u_stash.* u_op_pipe.u_hit_resolve.*}
    {relocation u_op_pipe.u_relocator.* -}
    {context_read u_ctx_store.g_bank*.u_sram.u_ram -}
    {context_address - u_ctx_store.g_bank*.u_sram.u_ram}
    {stamp_read u_timer.u_store.g_bank*.u_bank.u_rf -}
    {stamp_write - u_timer.u_store.g_bank*.u_bank.u_rf}
    {sweeper u_timer.u_sweeper.* -}
    {egress_from_pins ports u_egress.*}
    {partition_outputs - ports}
    {partition_inputs ports -}
}
set gap_top_classes {
    {port_inputs ports g_port*}
    {hash_and_queue g_port* g_queue*}
    {crossbar_to_shards g_queue* u_shard*}
    {shards_to_responses u_shard* -}
    {response_outputs - ports}
}
