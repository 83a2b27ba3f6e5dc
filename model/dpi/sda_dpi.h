#ifndef SDA_DPI_H
#define SDA_DPI_H

#ifdef __cplusplus
extern "C" {
#endif

void* sda_model_create(int channel);
void sda_model_write(void* m, int offset, int value);
void sda_model_commit(void* m, int replace_pending);
int sda_model_take_rule(int closing_sweep_running, int closing_sweep_done, int commit_at_take);
void sda_model_push_sample(void* m, int code);
void sda_model_end_record(void* m, int record_number, int generation, int binned);
void sda_model_skip_record(void* m, int record_number);
int sda_model_ui_count(void* m);
int sda_model_ui_index(void* m, int i);
int sda_model_ui_tau(void* m, int i);
int sda_model_decision(void* m, int i);
int sda_model_crossing_count(void* m);
int sda_model_crossing_word(void* m, int i, int word);
int sda_model_log_word(void* m, int word);
int sda_model_bin_range(void* m, int eye, int q, int a, int first_record, int last_record);
void sda_model_record_start(void* m, int time_lo, int time_hi);
int sda_model_mask_count(void* m, int q, int region, int first_record, int last_record, int generation);
int sda_model_mask_total(void* m, int which, int word, int first_record, int last_record, int generation);
int sda_model_mask_entries(void* m, int first_record, int last_record, int generation, int stored_uis);
int sda_model_mask_entry(void* m, int i, int word);
int sda_model_mask_capacity_uis(void* m, int first_record, int last_record, int generation, int capacity);
int sda_model_mask_takes(void* m);
int sda_model_mask_exposure(void* m, int first_take, int takes, int generation);
int sda_model_mask_exposure_word(void* m, int word);
void sda_model_destroy(void* m);

#ifdef __cplusplus
}
#endif

#endif
